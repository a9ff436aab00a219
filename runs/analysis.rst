Analysis of the design of record
================================

The design of record, run 013 (the layout 013b, commit fb8d3f6), was analysed
with ``make analyses`` on its own build, from the files of
``build/bfr/final``, and its sign-off figures were taken from the partial
sign-off of run 013 (``--only slack,electrical``) and from the power and drop
run of ``make views`` (``--only power,ir``). The figures are in
"Courante-BFR resampler: analysis of the routed design".

The first analysis, of the design before run 013 (commit 92afdcd, run 011 with
the RC of run 012), found that the layout failed once switching neighbours
were timed. Run 013 turned the layout's crosstalk cures on, and this analysis
repeats that timing on the new layout.

Crosstalk
---------

The place-and-route tool's timing with switching neighbours was run on the
routed design at SS and at FF in mode ``func``. At SS::

  crosstalk: tables         setup worst   64.5 ps, worst 500 mean  101.9 ps,   0 failing
  crosstalk: neighbours     setup worst   20.8 ps, worst 500 mean   73.0 ps,   0 failing, reference 500 change: mean  -27.6, largest  -59.2 ps
  crosstalk: neighbours     hold  worst   29.6 ps, worst 500 mean   41.9 ps,   0 failing

and at FF::

  crosstalk: neighbours     hold  worst    9.6 ps, worst 500 mean   12.3 ps,   0 failing

.. list-table::
   :header-rows: 1

   * - Figure (func)
     - Before (92afdcd), plain
     - Before (92afdcd), with crosstalk
     - Run 013, plain
     - Run 013, with crosstalk
   * - worst setup slack at SS
     - +30.2 ps
     - -28.4 ps
     - +64.5 ps
     - +20.8 ps
   * - setup endpoints failing at SS
     - 0
     - 166 (total -1,380 ps)
     - 0
     - 0
   * - worst hold slack at SS
     - +27.0 ps
     - +4.6 ps
     - +31.3 ps
     - +29.6 ps
   * - butterfly product stage, unit 0 and unit 1
     - +32.3, +36.0 ps
     - -19.1, -16.2 ps
     - +75.2, +64.5 ps
     - +40.6, +20.8 ps
   * - precoder outputs
     - +162.5 ps
     - +20.2 ps
     - +267.0 ps
     - +234.0 ps
   * - worst hold slack at FF
     - +10.2 ps
     - -11.9 ps
     - +10.9 ps
     - +9.6 ps
   * - hold endpoints failing at FF
     - 0
     - 479 (total -1,774 ps)
     - 0
     - 0

The neighbours still cost up to 59 ps on a setup path, as before, but the
layout now repairs for them, so the plain slack starts 34 ps higher and no
endpoint fails. The run with the corrections held at one again gives the
plain figures exactly. The list of failing endpoints
(``crosstalk_SS_failing.tsv``, ``crosstalk_FF_failing.tsv``) is empty at both
corners.

Power and sign-off
------------------

The power and drop run of ``make views`` on run 013 passed both checks::

  PASS  power        4 of 4 items passed, 935 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  ir           2 of 2 items passed, 1185 s
  figures: power_mw=94.851

Its workload power (94.85 mW at TT) takes the bench run named ``workload`` on
the final netlist, and its drop is 2.29% on VDD and 2.40% on VSS.
``make analyses`` takes the same run on the RTL (179.7 us) and gives each
register of the routed netlist its bit's activity, which gives 72.22 mW at TT
and a drop of 2.22% and 2.33%. The clock tree agrees within 3% (4.57 against
4.45 mW). The difference in the total is sign-off's 36 mW of SRAM current from
``power.macro_mw``, less the logic that the timer's propagation overstates.

All 13,170 flip-flops, 163 clock gates, 768 SRAM pins and 146 inputs of the
routed netlist took their activity. The SLVT share of the standard cells rose
from 8.1% to 12.8% (7,308 of 57,114), and their standby leakage at SS from
0.310 to 0.494 mW, two thirds of it in the SLVT cells.

Faults met on the way
---------------------

None on run 013. The first analysis met three, whose fixes stay in place:

- The activity check stopped the first power run on a bad input:
  ``activity: only 84 of 13170 registers found``. The database writes the
  brackets of instance names with a backslash, which the RTL names lack. The
  names are now taken without it. Below 98% of any kind the run stops.
- The open tool's drop analysis stopped with PSM-0021 until the platform's
  layer resistances were read, with M8 and M9 set as in the flow's final stage.
- Neither heat map is filled before the offscreen viewer exists, so a small
  first image is written and thrown away. Highlights are not drawn in saved
  images, so the placement and clock pictures are drawn with KLayout from
  outlines that the open tool writes.

Run time
--------

``make analyses`` on run 013, from the risks to the pictures, took about
11 minutes with the default of two threads. The IR analysis of both nets took
8 minutes 23 seconds of it, against 3 minutes on the earlier copy, because
the machine was also running the sign-off power and drop run of
``make views``. The timing of the risks and the crosstalk at both corners took
under a minute.

Not run
-------

- Crosstalk in mode ``shift`` and at TT.
- Gate-level activity for ``make analyses``. The combinational power stands on
  the timer's propagation.
- Sign-off's ``clocks`` check on run 013, so the port skew of this layout was
  not measured.
- A second layout of the same inputs. Run 011 showed that layouts differ from
  one machine to the next, so the figures hold for this layout only.
