014: whole sign-off of the design of record, recorded
======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on the checkout of commit 7ac1bc2,
whose layout is that of run 013 (a restart from the floorplan just before it
gave the same final DEF, byte for byte). Every layout stage was up to date, so
the run went straight to the abstract and timing models, the whole
``signoff run signoff/bfr.toml`` in both modes and every corner, and then the
project's own checks. Sign-off took 31 minutes of wall time and the own checks
about 15.

Sign-off (lines of the report)::

  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  bench        15 of 15 items passed, 176 s
  PASS  coverage     3 of 3 items passed, 212 s
  PASS  slack        36 of 36 items passed, 454 s
  PASS  lvs          7 of 7 items passed, 575 s
  PASS  routing      6 of 6 items passed, 824 s
  PASS  clocks       22 of 22 items passed, 1195 s
  PASS  equiv        6 of 6 items passed, 1268 s
  PASS  power        4 of 4 items passed, 1678 s
  PASS  mutants      2 of 2 items passed, 1700 s
  PASS  drc          3 of 3 items passed, 1700 s
  PASS  ir           2 of 2 items passed, 1822 s
  PASS  gatesim      22 of 22 items passed, 1859 s
  PASS  rtl          7 of 7 items passed, 2132 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS bfr: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010 (design of record before)
     - Run 014
   * - setup slack, func at SS
     - +31.4 ps
     - +69.7 ps
   * - hold slack, at FF
     - +9.1 ps
     - +10.5 ps
   * - synthesized cells (sign-off's count)
     - 48,284
     - 48,146
   * - standard-cell area
     - 9,155 um2
     - 9,444 um2
   * - wire length
     - 323,058 um
     - 320,601 um
   * - power at TT, workload
     - 94.62 mW
     - 94.85 mW
   * - IR drop, VDD and VSS
     - 2.40% at most
     - 2.29%, 2.40%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - port skew, worst clock slew
     - 16.8 ps, 34.7 ps
     - 5.1 ps, 36.0 ps

The die area of 31,026 um2 lies within the outline goal (31,020 to
31,030 um2). The mutant of profile bank 0's chip enable held at one is now
caught by the bench's bank-enable check (runs/bench_enable.rst). The ``rtl``
check notes that 826 of its 40,527 compare points rest on 20,000 random cycles
rather than a proof.

Own checks
----------

``checks/own_verdict.py`` judged each own check against the open items::

  pass  check-floorplan, check-scan, four-state, scan-shift, rc-fit,
        utilization, margins-all, slvt-routed
  open  correlation: wire capacitance at global route is within 10% of
        extraction on 55.3% of 4,401 nets over 20 um against 95% ...
  open  check-views: the timing model at SS is 16.3 ps pessimistic on the
        setup arc of axil_arvalid (223.76 ps against the block's 207.42 ps) ...
  OWN CHECKS OPEN

Both open items fail exactly as listed, and nothing else fails.

The record check was not applicable in this run, because ``--record`` wrote
the figures instead of comparing them. A later run compares them.
