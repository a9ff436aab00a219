010: make signoff from a clean checkout
=======================================

A fresh clone of commit 86e27e9 (RTL frozen at 1c9592d) was built with
``make signoff LAYOUT_CORES=8``: synthesis, floorplan, placement with scan
stitching, clock tree, routing, the final repair stage and the GDS, then the
whole ``signoff run signoff/bfr.toml`` in both modes and every corner, then the
project's own checks. It took 20 minutes 14 seconds of wall time. The layout
came out exactly as in run 008 (the same slacks, cells and area), so the flow
repeats at a fixed thread count.

Sign-off::

  PASS  slack        36 of 36 items passed, 170 s
  PASS  clocks       22 of 22 items passed, 432 s
  PASS  drc          3 of 3 items passed, 746 s
  PASS  lvs          7 of 7 items passed, 217 s
  PASS  ir           2 of 2 items passed, 782 s
  PASS  mutants      2 of 2 items passed, 819 s
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_segment_cycles=24142 synth_cells=48284 die_area_um2=31026 power_mw=94.621
           setup_slack_ns=0.03143 hold_slack_ns=0.0091 segment_cycles_at_4_units=12071
  SIGNOFF PASS bfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks (reports beside this record):

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Measured
     - Result
   * - ``make four-state``
     - no unknown control output after reset
     - 163 clock gates probed, 674 samples, no unknown
     - pass
   * - ``make scan-shift``
     - every chain shifts
     - 8 of 8 chains, 13,170 flip-flops
     - pass
   * - ``make rc-fit``
     - every routed net extracted, positive fit
     - M2 to M7 and V1 to V6 fitted
     - pass
   * - ``make correlation``
     - 95% of nets over 20 um within 10%; worst 500 slacks within 30 ps
     - 51.3% of 4,702 nets; 499 of 500 slacks (one at +46.9 ps)
     - miss
   * - ``make utilization``
     - 53%, within one point
     - 52.23%
     - pass

``make signoff`` therefore ended with exit status 1, from the correlation
check alone. Its fit had rewritten ``flow/layer_rc.tcl`` in the clone; the
fit now goes to the build folder, and only ``make layer-rc`` replaces the
flow's file, so a sign-off run leaves the committed inputs alone.

Not run here: gate-level simulation outside sign-off's own, and a release run
(``--release``).
