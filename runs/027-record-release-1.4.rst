027: release 1.4's record run
=============================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit e679e1f with the build
of run 026 present, so no stage was redone: both levels' final DEFs kept
their SHA-256 (``22bf8611...`` and ``fcfac0da...``) and each passed its
base-layer digest check. The two levels ran side by side, each sign-off run
on six jobs; sign-off took about 55 minutes and the own checks of ``bfr``
another 60 (17:33 to 19:27). The figures are in ``runs/signoff.csv``.

Sign-off::

    PASS  frozen       4 of 4 items passed, 86 s
    PASS  slack        36 of 36 items passed, 203 s
    PASS  gatesim      24 of 24 items passed, 2879 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS bfr: 30 passed; not applicable: antenna, levels, faults, record
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS bfr-tri: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off and own checks)
     - ``bfr``
     - ``bfr-tri``
   * - die, utilization
     - 216.00 x 143.64 um, 53.07%
     - 159.30 x 159.30 um (25,376.49 um2), 65.73%
   * - worst setup, worst hold (all modes and corners)
     - +52.8 ps, +12.4 ps
     - +72.2 ps, +11.1 ps
   * - crosstalk, setup SS / hold FF, func and shift
     - +28.4 / +10.4 ps, +401.1 / +10.4 ps
     - +35.8 / +10.9 ps, +402.7 / +9.9 ps
   * - crosstalk at TT, func and shift (setup / hold)
     - +176.4 / +19.8 ps, +564.6 / +19.3 ps
     - +194.9 / +18.0 ps, +561.9 / +17.7 ps
   * - power at TT on the workload (macros)
     - 58.795 mW (38.691)
     - 59.027 mW (38.691)
   * - static IR drop, worst rail
     - 1.30%
     - 1.80%
   * - standby leakage at SS
     - 0.3160 mW
     - 0.3235 mW
   * - hold buffers, SLVT share
     - 1,179, 6.8%
     - 1,240, 6.9%
   * - least macro clock lead at FF
     - 40.9 ps
     - 34.6 ps
   * - spare cells
     - 1.07%, farthest site 18.4 um, 10 and 11 free flip-flops by the
       register block's reg_clk and core_clk leaf pins
     - 0.95%, 15.8 um
   * - correlation: capacitance within 10%, worst 500 slacks within 30 ps
     - 60.5% of 4,658 nets (open), 500 of 500
     - 61.8% of 4,994 nets (open), 500 of 500
   * - corner-turn bank accesses per core cycle, RTL and netlist
     - 0.04071 and 0.04075 (check passes)
     - 0.04071 and 0.04075 (check passes)

Own checks: ``bfr-tri`` gave OWN CHECKS OPEN, on ``tri-correlation`` alone.
``bfr`` gave OWN CHECKS FAIL: besides ``correlation`` (open),
``spares-register-bad`` stopped with an error instead of failing by its rule.
With every spare flip-flop taken, the spare list took the distance to the
nearest free flip-flop of an empty set (``expected floating-point number but
got ""``). Commit 3cb5803 makes an empty kind out of reach everywhere; on the
same database the run then fails as it must, with 0 of 4 free flip-flops at
both clocks. Every other own check of ``bfr`` passed, among them the unit
proofs (corner turn against release 1.2), the random-start runs (240 of 240),
the report delay bench and its two late faults, the ten slot mutants, the
views' checks, the macro access check and its double-read fault, and the
digest's moved-cell fault.
