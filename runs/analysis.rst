Analysis of the design of record
================================

A copy of the design of record's build (commit 92afdcd, routed and extracted)
was analysed with ``make analyses`` and with a partial sign-off run,
``signoff run signoff/bfr.toml --only power,slack --out
build/signoff/analysis_power -j 1``. The constraints read were those of commit
7c6625c, in which reg_clk is given by edges 1, 2 and 5 of core_clk; the build
itself was laid out with reg_clk as a division by two. The figures are in
"Courante-BFR resampler: analysis of the routed design".

Crosstalk
---------

The place-and-route tool's timing with switching neighbours, which the flow
leaves off, was run on the routed design at SS and at FF in mode ``func``. At
SS::

  crosstalk: tables         setup worst   30.2 ps, worst 500 mean   59.4 ps,   0 failing
  crosstalk: corrections_at_one setup worst   30.2 ps, worst 500 mean   59.4 ps,   0 failing
  crosstalk: neighbours     setup worst  -28.4 ps, worst 500 mean    6.7 ps, 166 failing, reference 500 change: mean  -47.1, largest  -81.1 ps
  crosstalk: neighbours     hold  worst    4.6 ps, worst 500 mean   21.0 ps,   0 failing, reference 500 change: mean   -5.2, largest  -22.1 ps
  tns max -1380.0

.. list-table::
   :header-rows: 1

   * - Figure (func, SS)
     - Plain tables
     - With crosstalk
   * - worst setup slack
     - +30.2 ps
     - -28.4 ps
   * - setup endpoints failing
     - 0
     - 166 (total -1,380 ps)
   * - worst hold slack
     - +27.0 ps
     - +4.6 ps
   * - butterfly product stage, unit 0 and unit 1
     - +32.3, +36.0 ps
     - -19.1, -16.2 ps
   * - precoder outputs
     - +162.5 ps
     - +20.2 ps
   * - worst hold slack at FF
     - +10.2 ps
     - -11.9 ps
   * - hold endpoints failing at FF
     - 0
     - 479 (total -1,774 ps)

At FF the worst hold path is the first synchronizer stage of ``mac_rst_n``
(-11.9 ps), and 469 of the failures are words of the feedback FIFO's entries,
which take the MAC port's data.

The design of record breaks setup at SS and hold at FF once crosstalk is
timed. The failing setup paths are the block's deepest, in the butterfly
units' twiddle tables and multipliers and in the decoder and aligner. On plain
tables 150 of them keep 30 to 75 ps and 16 more than 80 ps, and the neighbours
take up to 81 ps from the worst 500. The layout was never repaired for
crosstalk, because the floorplan hook turns the cures off. The fix is to turn
them back on and close the layout with them, which is a change of the flow and
was not made here. The run between the two (``corrections_at_one``) gives the
plain figures exactly, so the whole change comes from the neighbours.

Power and sign-off
------------------

The partial sign-off passed both checks in 23 minutes::

  PASS  slack        36 of 36 items passed, 1235 s
  PASS  power        4 of 4 items passed, 1358 s
          note: activity comes from a run without cell delays, so glitch power is left out
  figures: power_mw=94.841 period_ns=0.89286 setup_slack_ns=0.03562 hold_slack_ns=0.010146

Its workload power (94.84 mW at TT) takes the bench run named ``workload`` on
the final netlist. ``make analyses`` takes the same run on the RTL (179.7 us,
as in sign-off) and gives each register of the routed netlist its bit's
activity, which gives 71.68 mW at TT. The flip-flops and the clock tree agree
within 10%, the logic is overstated three times by the timer's propagation,
and sign-off adds 36 mW of SRAM current from ``power.macro_mw``.

Faults met on the way
---------------------

- The activity check stopped the first power run on a bad input:
  ``activity: only 84 of 13170 registers found``. The database writes the
  brackets of instance names with a backslash, which the RTL names lack. The
  names are now taken without it, and all 13,170 flip-flops, 163 clock gates,
  768 SRAM pins and 146 inputs are found. Below 98% of any kind the run stops.
- The open tool's drop analysis stopped with PSM-0021 until the platform's
  layer resistances were read, with M8 and M9 set as in the flow's final stage.
- Neither heat map is filled before the offscreen viewer exists, so a small
  first image is written and thrown away. Highlights are not drawn in saved
  images, so the placement and clock pictures are drawn with KLayout from
  outlines that the open tool writes.

Run time
--------

``make analyses`` on the copied build, from an empty ``build/bfr/analysis``,
took 4 minutes 21 seconds with ``ANALYSIS_CORES=1`` and 4 minutes 24 seconds
with the default of 2, and wrote the same tables. The IR analysis of both nets
takes 3 minutes of it and gains nothing from a second thread. With the FF
corner added to the risks and the crosstalk timing, the last run took 4 minutes
43 seconds on a shared machine.

Not run
-------

- Crosstalk in mode ``shift`` and at TT, and any layout with the cures on.
- Gate-level activity for ``make analyses``; the combinational power stands on
  the timer's propagation.
- ``make analyses`` on a build made afresh by the flow. It ran unattended on
  the copy, from empty output folders.
