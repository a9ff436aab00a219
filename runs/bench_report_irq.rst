Testbench of the report interrupt
=================================

The bench changes for release 1.1 are ``eco/report_irq_tb.patch`` and
``eco/report_irq_design.patch``. They were written from the ECO 1 section of the
design specification, findings E1 to E5 of the design review and the interface
of release 1.0. The RTL patch was read only after report_irq was written, to
diagnose the surviving mutant and to make the bad inputs below. The verification plan (section Release 1.1) describes the new run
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
       bfr_regs.sv:80 core reset term of the store event stuck at 1, survived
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

The register block drops a core event in the cycle after the core's reset
pipeline has asserted its output, one edge before the transform's flip-flops are
reset. The mutant keeps a store event raised in exactly that cycle. A test would
need a core reset whose second stage lands on the store's own cycle, which lies
one or two cycles after the last profile write that the bench sees, and the
specification does not say which outcome that cycle must have. It stays a
listed survivor until the interface states from which edge after ``core_rst_n``
is sampled low a store event is dropped.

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
