Profile bank enables in the testbench
=====================================

Sign-off's mutant check on 7c6625c caught 29 of 30 mutants over all modules.
The survivor was the chip enable of profile bank 0 stuck at 1
(``rtl/bfr_sram_256x64.sv:12``, pin ``ce_in`` of
``u_transform.u_profile_store.g_bank[0].u_bank.u_macro``). The design
specification (Memories) allows a profile bank to be enabled only in a cycle in
which the transform schedule writes or reads it, and the 4 mW a bank in the
power and IR figures rests on that rule, but the testbench did not check it.

The fix is a check on the macro pins. The ``fakeram_256x64`` model now finds its
bank number in its instance path and hands the chip enable and write enable seen
at each clock edge to the testbench through the package ``bfr_bank_pins``. Its
storage and read behaviour are unchanged. The testbench groups the enabled
cycles into jobs and holds them to its own queue of reports and replays: no
enable in a core reset, one bank at a time, exactly 256 writes an ingest and 32
reads a round a replay, each job matched to a report or replay of its own slot,
and nothing left open at the end. A first version bound a probe module to the
macro model, which sign-off's design check refused::

  FAIL  design       13 of 14 items passed, 10 s
          fail bench/inside: 1 places where the bench reaches inside the design: tb/bfr_tb.sv:697 bind fakeram_256x64

The specification's Memories section first gave 16,384 reads a replay (512
rounds), while its Transform schedule runs two kernels of one entry in each
round at two butterfly units, so 256 rounds. The RTL follows the schedule, and every run reports it, for example the ordering
run::

  profile bank 0: 75008 enabled cycles, 1280 writes, 73728 reads, 5 ingests, 9 replays
  check profile banks enabled only for their jobs, 256 writes an ingest and 8192 reads a replay: ok

The check takes 16 x ceil(32/U) rounds, with U from the ID register, and the
Memories section now gives the same count.

A copy of the RTL with bank 0's enable tied to 1 fails all eleven runs in
Verilator and in the four-state simulator, and the true RTL passes all eleven
in both. Every mutated run first prints::

  check profile bank 0 enabled in a core reset (core cycle 4): FAIL

and the ordering run in Verilator then adds the other rules::

  check 2 profile banks enabled in core cycle 122680: FAIL
  check profile bank 0 read in core cycle 8727, inside the ingest of slot 0 (32 of 256 writes): FAIL
  check profile bank 0 took 8192 reads with no replay expected: FAIL
  check replay wl0 slot 0, 8192 of 8192 beats differ: FAIL

The last line comes from the new final step of the ordering run, which replays
slot 0 after an ingest into slot 2. The bank shares the profile store's write
enable, so with its chip enable stuck it takes slot 2's words, and the port
shows it after all. A copy of the model that looks for the bank under another
name fails with ``profile bank macro models found per bank: '{'h0, 'h0, 'h0,
'h0}``.

Function run (``signoff run signoff/bfr.toml --only
lock,design,bench,coverage,mutants``, four jobs, 567 s of wall time)::

  PASS  design       14 of 14 items passed, 12 s
  PASS  bench        15 of 15 items passed, 149 s
          note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     3 of 3 items passed, 204 s
  PASS  mutants      2 of 2 items passed, 565 s
  SIGNOFF PARTIAL bfr (not signed off): 4 passed; not applicable: lock; ...

.. list-table::
   :header-rows: 1

   * - Figure
     - 7c6625c
     - 340807d
   * - bench runs passed
     - 11 of 11
     - 11 of 11
   * - lines reached
     - 1,541 of 1,544 (99.8%)
     - 1,541 of 1,544 (99.8%)
   * - branches reached
     - 817 of 820 (99.6%)
     - 817 of 820 (99.6%)
   * - mutants caught, all modules
     - 29 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20, one more proved equivalent
   * - eleven runs, one after another on one thread
     - 33.3 s (testbench of main)
     - 34.4 s

Sign-off's mutant 18 is the bank 0 enable and is caught by the first run that
it tries (resets_core, seed 11) with the core-reset message above. With its own
falling-edge process the check made the eleven runs 38.9 s, and the function run
of 3c97f82 noted 44 s. Sharing the scoreboard's process brought them to 34.4 s.
Sign-off's figure swings with the load of its own parallel checks, and it stays
over the 40 s that it asks for.

Not run or not met: the bench on the netlists (gatesim), so the model's search
for ``g_bank[b]`` in the escaped macro names of a netlist is unconfirmed. The
``lock`` check was not applicable in this work tree, which has no lock folder
beside it.
