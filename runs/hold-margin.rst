Hold margin of the repair, measured on the layout of release 1.0
================================================================

Hold is repaired in the clock tree hook and again at global route, each time
to ``HOLD_SLACK_MARGIN`` (10 ps) above the 8 ps hold uncertainty, at SS and FF.
Both repairs time with the crosstalk aim of the floorplan hook, in which
switching neighbours hasten early edges, so the slack that a repair sees
already holds a crosstalk share. Sign-off times plain tables on extracted wires
and does not see that share. The margin is derived here from the hold slack
that endpoints lose from the repair's own timing into the routed design timed
as sign-off times it, in the same way as the setup margins, so that it is paid
once and never on top of the share.

Measurement
-----------

``make hold-margin`` (``checks/hold_margin.mk``) times three databases with
``checks/stage_hold.tcl``, at both corners with the flow's libraries and
``constraints/bfr_flow.sdc`` with propagated clocks:

.. list-table::
   :header-rows: 1

   * - Database
     - Wires
     - Timing
   * - ``4_cts.odb``
     - placement estimate, clock wires on M5 as the tree hook sets them
     - with the flow's aim, then plain tables
   * - ``5_1_grt.odb``
     - global routes, made again as the stage check makes them
     - with the flow's aim, then plain tables
   * - ``6_final.odb``
     - ``6_final.spef``
     - with the flow's aim, then plain tables

The aim is set by sourcing the floorplan hook and taken off by the plain-timing
hook, both in ``tools/hooks/``. The endpoints near critical are those whose
routed hold slack at FF on plain tables is under 60 ps, 21,302 of 40,835. The
loss of an endpoint is its slack at the stage, timed with the aim as the
repair timed it, less its routed slack on plain tables at the same corner. A
loss below zero is a gain. ``checks/hold_margin.py`` writes the summary to
``build/bfr/hold_margin.tsv`` and fails if the derived margin exceeds
``HOLD_SLACK_MARGIN`` (read from ``flow/config.mk`` unless it is given to make).

The databases are those of release 1.0 as rebuilt from commit 4ac654c, timed
from a checkout of commit 4629e36 with these scripts added
(``runs/hold_margin.txt``, 23 s of wall time on 3 threads). The timing reproduces the flow's own figures at the tree stage
and on the routed design:

.. list-table::
   :header-rows: 1

   * - Database, aim on
     - Flow's log
     - ``stage_hold.tcl``
   * - tree stage, hold at FF after the repair
     - 10.00 ps
     - 9.97 ps
   * - routed, hold at SS and FF before the last repair
     - 27.94, 8.97 ps
     - 27.88, 8.98 ps

The global-route table does not reproduce the stage. With its routes made
again, ``u_corner_turn.g_bank[1].u_bank.u_macro/wd_in[56]`` has -0.92 ps at
FF, where the stage's own repair ended at +10.16 ps.

Results
-------

Hold slack lost into the routed design by the 21,302 endpoints near critical:

.. list-table::
   :header-rows: 1

   * - Stage, corner
     - Worst loss
     - Median loss
     - Endpoints that lose
     - Endpoint of the worst loss
     - Stage to routed
     - Plain loss, crosstalk share
   * - tree, FF
     - 20.0 ps
     - -5.0 ps
     - 222
     - ``u_corner_turn.g_bank[3].u_bank.u_macro/wd_in[10]``
     - 78.64 to 58.62 ps
     - 43.0, 23.0 ps
   * - tree, SS
     - 12.5 ps
     - -10.2 ps
     - 51
     - ``u_corner_turn.bank_write_data[28]/SI``
     - 71.50 to 58.99 ps
     - 13.2, 0.7 ps
   * - global route, FF
     - 2.2 ps
     - -4.7 ps
     - 158
     - ``g_unit[1].u_unit.product_re_low_s3[23]/SI``
     - 13.77 to 11.55 ps
     - 3.7, 1.5 ps
   * - global route, SS
     - 1.7 ps
     - -9.4 ps
     - 27
     - ``u_profile_store.rd_data[47]/SI``
     - 44.87 to 43.20 ps
     - 3.4, 1.7 ps

Distribution of the loss at FF, in endpoints:

.. list-table::
   :header-rows: 1

   * - Loss (ps)
     - under -20
     - -20 to -10
     - -10 to -5
     - -5 to -2
     - -2 to 0
     - 0 to 2
     - 2 to 5
     - 5 to 10
     - 10 to 20
     - 20 and more
   * - tree
     - 1,889
     - 3,908
     - 4,875
     - 6,297
     - 4,105
     - 202
     - 16
     - 4
     - 5
     - 1
   * - global route
     - 1,692
     - 3,474
     - 5,078
     - 6,853
     - 4,043
     - 161
     - 1
     - 0
     - 0
     - 0

The crosstalk share at the tree stage is 0.2 to 37.6 ps at FF (median 3.5 ps),
and with it 21,080 of the 21,302 endpoints lose nothing. Of the ten endpoints
that lose more than 5 ps at FF, nine are SRAM write-data pins that stood 44 to
79 ps above zero at the tree stage (``wd_in[10]`` of corner-turn banks 2, 3, 6
and 7, ``wd_in[11]`` of banks 2 and 6, ``wd_in[45]`` of profile banks 0 and 1,
``wd_in[15]`` of profile bank 1), and one is a scan input at 27.7 ps. On the
worst of them the tree stage's estimate gave the net from ``rebuffer503`` to
hold buffer ``hold6502`` a load of 37.4 fF and a wire delay of 36.6 ps, where
extraction gives 17.8 fF and 7.9 ps. The estimate overstates the data delay,
which flatters hold. The loss shows at FF alone, and at SS the endpoint keeps
177 ps at both stages. The 6,344 endpoints under 20 ps at FF at the tree
stage, where the repair's margin binds, lose at most 1.7 ps at FF and 2.0 ps
at SS.

Derived margin
--------------

As for setup, the margin is the worst loss plus 11.5 ps of spread between
builds, rounded up to 5 ps. The loss is taken against the slack with the aim,
so it is already net of the crosstalk share, and the margin is
max(0, plain loss - crosstalk share) + spread:

.. list-table::
   :header-rows: 1

   * - Repair
     - Worst loss, FF and SS
     - Needed margin
   * - clock tree stage
     - 20.0, 12.5 ps
     - 35 ps
   * - global route stage
     - 2.2, 1.7 ps
     - 15 ps

``HOLD_SLACK_MARGIN`` serves both repairs, so the derived margin is 35 ps
against the configured 10 ps, and ``make hold-margin`` fails on this layout
(make exit 2)::

  hold_margin: 21302 endpoints under 60 ps at FF, spread 11.5 ps, derived margin 35 ps, configured 10 ps
  hold_margin: the derived margin exceeds the configured one

The crosstalk share does not cover the tree stage's worst loss. On
``wd_in[10]`` of bank 3 the aim holds 23.0 of the 43.0 ps that plain tables
lose, and 20.0 ps remains. The 35 ps rests on the nine SRAM pins above, whose
input paths release 1.2 changes with its early macro clock. Without them the
worst loss at the tree stage is 12.5 ps at SS, on
``u_corner_turn.bank_write_data[28]/SI``, which needs 25 ps by the same rule.
The endpoints under 20 ps at the tree stage need 15 ps, which is the spread
alone rounded up. ``flow/config.mk`` is left at 10 ps.

How the check was seen to fail
------------------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - release 1.0, ``HOLD_SLACK_MARGIN`` as configured (10)
     - derived margin 35 ps, exit 2
   * - release 1.0, ``HOLD_SLACK_MARGIN=0``
     - derived margin 35 ps against 0, exit 2
   * - release 1.0, ``HOLD_SLACK_MARGIN=35``
     - ``within the configured margin``, exit 0
   * - the tree table cut to its first 999 endpoints
     - ``20303 endpoints near critical are not in the cts table``, exit 1
   * - the routed table with one slack removed
     - ``unread line 500``, exit 1
   * - a limit of 5 ps for near critical
     - ``0 endpoints under 5 ps at FF, fewer than 500``, exit 1
   * - ``stage_hold.tcl`` with the aim hook missing
     - the tool stops on the missing file, no table written

Not measured
------------

The spread of hold losses between builds was not measured, and the 11.5 ps of
setup is taken in its place. One layout was measured. The global-route table
comes from routes made again, which do not match the stage's own (above). The
flow's constraints were used, with ``scan_en`` and ``test_mode`` free, and not
sign-off's ``func`` and ``shift`` modes; TT was not timed. The number of hold
buffers that a 35 ps margin would add, and its effect on the release 1.2 target
of at most 2,000, were not measured, because the flow was not run with it.

Revision for release 1.2
------------------------

The derivation above selected endpoints by their routed slack, so it counted
losses at endpoints that no repair decides: the worst, on a corner-turn
write-data pin, lost 20.0 ps from 78.64 ps after the clock tree, and still
ended at 58.62 ps. A repair sets only the endpoints that it times under its
margin plus some room, and the repair at global route times every endpoint
again after the clock tree's, so the margin needs to cover only that last
stage's loss. ``checks/hold_margin.py`` now selects, for each stage and
corner, the endpoints that the stage times under 30 ps, and derives the
margin from the global-route stage (the clock tree's loss is reported beside
it). The spread is the difference between the layouts measured, in place of
the setup spread.

.. list-table::
   :header-rows: 1

   * - Layout
     - Endpoints under 30 ps at global route (FF)
     - Worst loss into the routed design
     - Clock tree's worst loss, for reference
   * - release 1.0 (this record's databases)
     - 14,904
     - 2.2 ps
     - 6.8 ps
   * - release 1.2 (run 020)
     - 13,648
     - 2.3 ps
     - 2.5 ps

The largest loss is 2.3 ps, the two layouts differ by 0.1 ps (1 ps is
allowed), and the sum rounds up to 5 ps, which is release 1.2's
``HOLD_SLACK_MARGIN``. The neighbours' share stays in the repair's timing, so
the margin is paid once. ``make hold-margin`` on run 020 derives 5 ps and
passes (``runs/hold_margin.txt``), and the same tables judged against a margin
of 0 fail with ``the derived margin exceeds the configured one``.

Four layouts (release 1.4)
--------------------------

``make hold-margin-layouts`` times the stage databases of several layouts with
the same scripts and derives the margin with the spread measured between them.
It was run on four layouts, whose final DEFs it identifies by SHA-256
(``runs/hold_margin_layouts.txt``, which also names the commit of the
scripts):

.. list-table::
   :header-rows: 1

   * - Layout
     - Endpoints under 30 ps at global route (FF)
     - Worst loss into the routed design (FF)
     - Endpoint of the worst loss
     - Clock tree's worst loss, for reference
   * - release 1.0 (336c631), rebuilt in run 018
     - 14,904
     - 2.22 ps
     - ``g_unit[1].u_unit.product_re_low_s3[23]/SI``
     - 6.84 ps
   * - release 1.2 (80bbef6), rebuilt in run 022
     - 14,090
     - 1.17 ps
     - a scan input of ``g_unit[1]``'s working store
     - 2.76 ps
   * - release 1.4 ``bfr`` (2177449, run 026)
     - 13,895
     - 1.81 ps
     - ``u_fb_ingress.u_fifo.g_entry[7].beat[28]/SI``
     - 5.37 ps
   * - release 1.4 ``bfr-tri`` (2177449, run 026)
     - 13,841
     - 1.62 ps
     - a scan input of ``g_unit[0]``'s working store
     - 5.15 ps

The tree and global-route stages of ``bfr-tri`` are timed with its own RC fit
(``HOLD_LAYER_RC_bfr-tri``), which its layout used, and the others with
``flow/layer_rc.tcl``. No endpoint under 30 ps loses hold at SS at global
route in any layout. The worst loss spreads by 1.05 ps between the layouts,
and the largest, 2.22 ps, with that spread rounds up to 5 ps::

  hold_margin_layouts: spread 1.05 ps between release 1.0 (+2.22 ps) and release 1.2 (+1.17 ps), against the 1 ps that make hold-margin allows
  hold_margin_layouts: derived margin 5 ps (largest loss and spread, 2.22 + 1.05 ps, rounded up to 5 ps), configured 5 ps
  hold_margin_layouts: within the configured margin

The 5 ps of ``HOLD_SLACK_MARGIN`` holds over the four layouts with 1.73 ps to
spare. The measured spread is 0.05 ps over the 1 ps that ``make hold-margin``
takes for one layout (``HOLD_SPREAD_PS``), which changes nothing at a 5 ps
rounding.

The revision above gave release 1.2 as 13,648 endpoints and 2.3 ps, and a
spread of 0.1 ps. The committed script does not reproduce that row: on the
same databases (run 020's and the rebuilds of runs 022 and 025, whose final
DEFs are the same) it gives 14,090 endpoints and 1.17 ps, as does
``runs/hold_margin.txt`` of run 020. The release 1.0 row is reproduced
exactly.

Three layouts of ``bfr`` and two of ``bfr-tri`` were timed on the way to run
026, while the flow settings of both levels were still changing. Their worst
losses at global route were 3.50, 1.38 and 1.81 ps (``bfr``) and 1.28 and
1.62 ps (``bfr-tri``). The first ``bfr`` layout (final
DEF SHA-256 37daf413...) lost its 3.50 ps on a scan input of ``g_unit[0]``'s
working store that stood at 22.98 ps at global route. Beside releases 1.0 and
1.2 it gave a spread of 2.33 ps and a derived margin of 10 ps, and the rule
failed against 5 ps. Its databases are gone, so that figure cannot be timed
again. Endpoints under 20 ps at global route lost at most 0.68 ps in it.

How the check was seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - releases 1.0 and 1.2, ``HOLD_SLACK_MARGIN=0``
     - ``the derived margin exceeds the configured one``, exit 2
   * - release 1.2's databases not given (the default folder is empty)
     - no rule to make ``4_cts.odb``, exit 2
   * - releases 1.0 and 1.2 with the first ``bfr`` layout above
     - derived margin 10 ps against 5 ps, exit 2

Not measured
~~~~~~~~~~~~

The global-route tables still come from routes made again, as above. TT was
not timed. Release 1.1's layout is release 1.0's with ECO 1 and was not taken
as a layout of its own. Four layouts give a spread, not a distribution, so the
next layout can lose more than any of them, as the first ``bfr`` layout
above did.
