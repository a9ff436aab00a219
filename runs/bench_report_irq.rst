Testbench of the report interrupt
=================================

The bench changes for release 1.1 are ``eco/report_irq_tb.patch`` and
``eco/report_irq_design.patch``. They were written from the ECO 1 section of the
design specification, findings E1 to E5 of the design review and the interface
of release 1.0. The RTL patch was read only after report_irq was written, to
diagnose the surviving mutant and to make the bad inputs below. The verification plan (section The run report_irq) describes the new run
report_irq and the changes to the eleven runs.

Sign-off read the release 1.0 sources
-------------------------------------

The first function run with the ECO configuration passed with the release 1.0
bench, which expects ID version 0x01. Its build command showed why::

  verilator ... /work/wt/bench/rtl/bfr_regs.sv ... /work/wt/bench/tb/bfr_tb.sv ...

Sign-off reads the paths in build/eco1/src/design.json from the repository root,
so ``rtl/bfr_regs.sv`` named the frozen file and not the patched copy. The
design patch now names the copy (``build/eco1/src/rtl/...``, and the same for
the bench files, the specification and the model), and every later run built
from build/eco1/src. The synthesis script in tools/ reads the same paths from
the folder of design.json, so ``make eco-synth`` will look for
build/eco1/src/build/eco1/src/rtl until that script and the equivalence
target's source list read them from the repository root, as sign-off does.
That change is not part of these patches.

Timing seen at the bank pins
----------------------------

Before the run was written, a probe on the patched RTL measured what the aimed
clear and the reset steps rely on. An ingest's last profile write came 2,012
core cycles after its first, ``irq`` rose 5 core cycles after the last write,
and writes held valid were accepted every second register cycle. The unpacker
counted a report 241 core cycles after its ``tlast`` when the last beat had been
held back. MAC resets at delays from 10 to 126 mac_clk cycles after ``tlast``
cut the report (one drop, no store), and those from 127 cycles on came after it
was counted and stored, so no delay left a report counted but not stored.

Function run
------------

``make eco-sources``, then ``signoff run signoff/bfr_eco1.toml --only
design,bench,coverage,mutants --out build/signoff/eco1_function2``::

  PASS  design       14 of 14 items passed, 11 s
  PASS  bench        16 of 16 items passed, 176 s
  PASS  coverage     3 of 3 items passed, 184 s
  PASS  mutants      2 of 2 items passed, 930 s
  figures: bench_butterfly_units=2 bench_segment_cycles=24142

The machine was loaded by other work (load average up to 78), which explains
the long check times. report_irq passed with 52 checks in 126,459 core cycles,
and the eleven runs passed with the same check counts and cycle counts as in
release 1.0. Run one after another on a quiet machine from their ``.cmd``
files, the twelve runs took 29.8 s of CPU, of which report_irq took 2.1 s.
Sign-off's own figure inside the loaded run was 37.7 s against the 40 s budget.
A last design and bench run on the committed patches, on a quiet machine
(``build/signoff/eco1_bench_final``, 16 of 16 items), gave 50.2 s and the note::

  note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow

Sign-off starts four runs at a time, and each then took about 1.7 times its
single-thread time (report_irq 3.6 s against 2.1 s). The eleven runs of release
1.0 gave the same 50 s note in the run record "Profile bank enables in the
testbench", so the sign-off figure is over 40 s with or without report_irq, and
only the single-thread total of 29.8 s is within the budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 bench, release 1.0 RTL (function run of 340807d)
     - Release 1.1 bench, patched RTL (eco1_function2)
   * - bench runs passed
     - 11 of 11
     - 12 of 12
   * - lines reached
     - 1,541 of 1,544 (99.8%)
     - 1,547 of 1,550 (99.8%)
   * - branches reached
     - 817 of 820 (99.6%)
     - 819 of 822 (99.6%)
   * - mutants caught, all modules
     - 30 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - run time of all runs, one thread
     - 34.4 s
     - 29.8 s

The two run-time figures were measured at different times on the same machine and
are not a measured speed-up.

Other draws
-----------

``signoff run signoff/bfr_eco1.toml --only mutants --seed N --out
build/signoff/eco1_mutants_seedN`` for N from 2 to 8, four at a time.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Mutants on the patched lines, verdict
   * - default
     - 30 of 30
     - 20 of 20
     - bfr_regs.sv:207 REPORT hold term stuck at 0, caught. bfr_regs.sv:207
       clear term stuck at 0, caught
   * - 2
     - 29 of 30
     - 16 of 20
     - bfr_regs.sv:229 DONE_IRQ_EN inverted in the ``irq`` term, caught
   * - 3
     - 27 of 30
     - 18 of 20
     - none drawn
   * - 4
     - 29 of 30
     - 19 of 20
     - none drawn
   * - 5
     - 29 of 30
     - 18 of 20
     - bfr_regs.sv:146 CTRL write condition inverted, caught.
       bfr_regs.sv:80 core reset term of the store event stuck at 1,
       survived (caught since, see Core reset at the store)
   * - 6
     - 29 of 30
     - 18 of 20
     - none drawn
   * - 7
     - 28 of 30
     - 19 of 20
     - bfr_regs.sv:206 clear of ERROR stuck at 0, caught
   * - 8
     - 26 of 30
     - 17 of 20
     - none drawn

All eight draws pass both bars (85% and 70%). The other survivors lie in
release 1.0 logic (transform control, butterfly units, front end, profile
store, and the write response of the register block).

The survivor of draw 5 is::

  note: survivor 108 (control): .../eco1/src/rtl/bfr_regs.sv:80: u_reset_ctrl.core_rst_n stuck at 1 in 'ev_profile_stored & core_rst_n', in the logic of u_regs.pending_profile_stored

The mutant keeps a store event raised in the cycle after the edge at which the
core's reset pipeline asserts its output, one edge before the transform's
flip-flops are reset.

Core reset at the store
-----------------------

The interface (section Resets) now gives the boundary. A store whose SLOT_VALID
bit is set at or before the core_clk edge at which ``core_rst_n`` is sampled low
sets REPORT, and one whose bit is set at the next edge sets nothing. report_irq
ends with two more ingests of cb0, each with a minimum-length core reset aimed
at the edge that sets SLOT_VALID[1].

The first version (``build/signoff/bench2_try1``) timed the reset from the slot
valid bits read inside the block and expected a store to be dropped only when
its bit is set at the second edge after ``core_rst_n`` is sampled low. Both
cases failed::

  check core reset sampled low two edges before the store: aim missed, SLOT_VALID[1] last set in core cycle 126237, aimed at 136264: FAIL
  check core reset sampled low one edge before the store: IRQ_STATUS = 0x00000000, expected 0x00000004: FAIL

The reset clears SLOT_VALID at the second edge, so no store sets its bit there,
and a store whose bit was set at the first edge set nothing. Sign-off's design
check also failed that version::

  fail bench/inside: 2 places where the bench reaches inside the design: .../tb/bfr_tb.sv:488 dut.slot_valid, .../tb/bfr_tb.sv:492 dut.slot_valid

The probe still gave the timing. SLOT_VALID[1] was set 2,014 core cycles after
the first profile write, two cycles after the last write seen at the bank pins.
A second version (``build/signoff/bench2_try2``) took that lag from the ``irq``
offsets and the interface's rule that REPORT is set at t + 2 or t + 3. It came
out as three cycles, so the case aimed one edge before the store was in fact
aimed at the store::

  check core reset sampled low one edge before the store: IRQ_STATUS = 0x00000004, expected 0x00000000: FAIL

The committed bench aims from the last write at the bank pins with a lag of two
cycles held as a constant, and a case counts only if that write comes in the
predicted cycle. ``make eco-sources``, then ``signoff run signoff/bfr_eco1.toml
--only design,bench,coverage --out build/signoff/bench2_bench``::

  PASS  design       14 of 14 items passed, 7 s
  PASS  bench        16 of 16 items passed, 61 s
  PASS  coverage     3 of 3 items passed, 66 s
  check core reset sampled low one edge before the store: SLOT_VALID[1] set in core cycle 136264, core_rst_n sampled low in 136263: ok
  check core reset sampled low one edge before the store: IRQ_STATUS = 0x00000000: ok
  check core reset sampled low at the store: SLOT_VALID[1] set in core cycle 146323, core_rst_n sampled low in 146323: ok
  check core reset sampled low at the store: IRQ_STATUS = 0x00000004: ok
  test report_irq: 62 checks, 0 failed, 8192 precoder beats, 146578 core cycles

``signoff run signoff/bfr_eco1.toml --only design,mutants --seed 5 --out
build/signoff/bench2_mutants_seed5`` passed both bars, with 29 of 30 mutants
caught over all modules and 19 of 20 in control logic. Mutant 108 now fails
report_irq::

  check core reset sampled low one edge before the store: IRQ_STATUS = 0x00000004, expected 0x00000000: FAIL
  check core reset sampled low one edge before the store: irq = 1, expected 0: FAIL

The two survivors left are in release 1.0 logic::

  note: survivor 12 (all): .../eco1/src/rtl/bfr_profile_store.sv:38: u_transform.u_profile_store.rd_valid stuck at 1 as the condition of 'end else if (rd_valid) begin', in the logic of u_transform.u_profile_store.slot_q
  note: survivor 97 (control): .../eco1/src/rtl/bfr_angle_decode.sv:157: 'state == FREE && in_valid' stuck at 1, in the logic of u_angle_decode.out_abort

The default draw (``build/signoff/bench2_mutants_default``) still catches 30 of
30 and 20 of 20.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (eco1_function2, eco1_bench_final and the seed 5 draw above)
     - After (bench2_bench and bench2_mutants_seed5)
   * - report_irq checks
     - 52
     - 62
   * - report_irq core cycles
     - 126,459
     - 146,578
   * - report_irq CPU, sign-off's log
     - 3.6 s (four runs at a time)
     - 2.8 s (four runs at a time)
   * - ``rtl_simulation_s``, twelve runs
     - 37.7 s and 50.2 s
     - 30.7 s
   * - lines and branches reached
     - 1,547 of 1,550, 819 of 822
     - 1,547 of 1,550, 819 of 822
   * - seed 5 draw, all modules and control logic
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - mutant 108 (bfr_regs.sv:80)
     - survived
     - caught by report_irq

The run-time figures come from runs on a machine shared with other work (load
average about 19 in bench2_bench), so they are not a measured change.

Two points stay open. The lag of two cycles rests on the one probe and is not
measured again by the committed bench, so a change in the ingest's last cycles
shows as a missed aim and not as a wrong lag. And the earlier of the two ``irq``
offsets put REPORT at t + 3 after the edge t that sets SLOT_VALID, so in the
other core phase REPORT comes at t + 4 or later, where the interface gives
t + 2 or t + 3. The bench does not check that rule, because its monitor allows
``irq`` 1 to 12 core cycles after the last write.

Bad input
---------

The patched bench was built with the release 1.0 RTL (rtl/, unpatched) and run
with ``+test=report_irq``. It fails 28 of 61 checks and ends with BENCH FAIL::

  check ID identifier and version = 0x42460100, expected 0x42460200: FAIL
  check CTRL with REPORT_IRQ_EN = 0x00000000, expected 0x00000008: FAIL
  check irq low 12 core cycles after the profile store in core cycle 10102: FAIL
  check cb0: REPORT still 0 one read after SLOT_VALID[1] read 1: FAIL
  check irq = 0 after the clear of REPORT, with no fall since its accept edge: FAIL
  check clear aimed at the store event in 0 of three cases: FAIL
  test report_irq: 61 checks, 28 failed, 8192 precoder beats, 141947 core cycles
  BENCH FAIL

Two copies of the patched RTL in build/ (not committed) were run the same way.
In the first, bfr_top feeds the register block's store input from REPORTS_OK's
event, which is the fault of finding E1. It fails 24 of 65 checks, at the first
store and again behind the replay::

  check irq rose in core cycle 7842, not within 12 cycles after a profile store (last in 0): FAIL
  check cb0: REPORT read 1 before SLOT_VALID[1] (core cycle 7855): FAIL
  check wl3 behind a replay: REPORT read 1 before SLOT_VALID[3] (core cycle 18177): FAIL

In the second, bfr_regs lets a clear win over a store event in the same
register cycle. Only the aimed case fails, and the case after it, which then
starts with REPORT already 0::

  check clear and store event in the same register cycle: irq wrong in 13 of 33 cycles, then REPORT = 0, expected 1: FAIL
  check clear one register cycle after the store event: irq wrong in 19 of 32 cycles, then REPORT = 0, expected 0: FAIL
  test report_irq: 52 checks, 2 failed, 8192 precoder beats, 126459 core cycles

Not run
-------

- The gatesim check, the team's simulator and the ECO netlists were not run.
- No draw placed a mutant on the store event's source in bfr_transform.sv.
