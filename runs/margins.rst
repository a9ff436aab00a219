Stage margins: a wire load for synthesis, thresholds kept at global route
==========================================================================

The design of record (the build of commit 92afdcd, RTL frozen at 1c9592d) missed
two stage margins in run 009. Both were traced on a copy of that build, each
fix was tried by restarting the flow at the stage that it touches, and the
whole flow was then run once from synthesis to the routed design with both
fixes (NUM_CORES=4, 2 minutes of wall time). Every figure here is timed with
the current constraints, in which reg_clk is given by edges 1, 2 and 5 of
core_clk. The layout changes come from two files only: ``tools/synth.tcl``,
which reads ``checks/wire_load/wire_load.tsv``, and ``flow/global_route.tcl``,
which ``flow/config.mk`` names as ``PRE_GLOBAL_ROUTE_TCL``.

Synthesis to placement
----------------------

The synthesized netlist was timed without wires, so its worst 500 endpoints
lost up to 136.8 ps (median 74.6 ps) into placement against the 120 ps margin.
The synthesis stage is now timed with a wire load by fanout. ``make
wire-load`` reads every signal net of the placed database with the flow's
placement estimate and ``flow/layer_rc.tcl``, takes the mean wire capacitance
of each fanout that has at least 30 nets, and fits a straight line for the
rest. ``checks/stage_design.tcl`` loads every signal net of an unplaced
database with that table (``set_load`` on the net). The fit to the placed
design of record::

  wire_load: 54120 placed nets, fanout 1 to 64
  wire_load: mean by fanout for fanout 1 to 33 (30 nets or more each), above that 0.2104 fF + 0.1901 fF a sink
  wire_load: fanout 1, 2, 4, 8, 16: 0.34, 0.55, 1.40, 4.02, 4.15 fF
  wire_load: median 0.1433 fF a micron of half-perimeter, on nets of 1 um and more
  wire_load: total wire 42218 fF placed, 42556 fF by the table

Synthesis takes the slope per sink and the capacitance per micron as its own
layout estimate, in place of its defaults of 0.168 and 0.142 fF. It then
estimated a miss of 22 ps instead of 51 ps and gave 48,125 cells instead of
47,992, with 0.1% more cell area. Most of the gain is in the timing of the
stage: the new netlist timed without wires would still lose 128.9 ps into
placement.

Clock tree to global route
--------------------------

In this build of the design of record the worst loss from the tree stage into
global route is 43.5 ps, at
``u_transform.g_unit[0].u_unit.product_common_low_s3[13]$_DFF_P_/D``, an
adder path of the butterfly multiplier. The tree stage's estimate gave it
78.80 ps, global route 35.33 ps and extraction of the routed design 39.64 ps.
The endpoint of run 008 (``u_phase_align.second_low_3[12]``) does not lose
here (40.6 to 43.7 ps), and the loss is the same with the constraints of
commit 92afdcd.

No wire on the path grew. The repair after global route (``repair_timing
-setup_margin 20 -hold_margin 10 -repair_tns 100``, from the flow's
``repair_timing_helper``) sizes every cell together for slack and leakage,
also on paths that met. It resized 10,654 cells, 891 up, 959 down and 8,804
to another threshold voltage, and moved four cells of this path to slower
thresholds (the repair's log lines are kept with the tools):

.. list-table::
   :header-rows: 1

   * - Cell
     - After the tree
     - After global route
   * - ``_14316_``
     - AND2x2_ASAP7_75t_SL, 33.9 ps
     - AND2x2_ASAP7_75t_L, 42.2 ps
   * - ``_14436_``
     - INVx1_ASAP7_75t_SL, 17.5 ps
     - INVx1_ASAP7_75t_L, 23.4 ps
   * - ``_14463_``
     - FAx1_ASAP7_75t_L, 35.5 ps
     - FAx1_ASAP7_75t_R, 50.9 ps
   * - ``_14493_``
     - XNOR2x1_ASAP7_75t_L, 31.3 ps
     - XNOR2x1_ASAP7_75t_R, 45.5 ps

The repair at global route was rerun from the tree stage of the design of
record with four settings:

.. list-table::
   :header-rows: 1

   * - Repair at global route
     - Cells resized (up, down, threshold)
     - Worst loss, median
     - WNS at global route
   * - as in the design of record
     - 891, 959, 8,804
     - 43.5, -1.6 ps
     - 29.70 ps
   * - ``SKIP_VT_SWAP``
     - 1,977, 1,083, 0
     - 24.1, -4.6 ps
     - 30.61 ps
   * - ``SKIP_VT_SWAP`` and ``-skip_size_down``
     - 634, 0, 0
     - 42.0, -0.4 ps
     - 30.54 ps
   * - the place-and-route tool's own option that sizes failing paths only
     - 0, 1, 2
     - 14.7, 2.0 ps
     - 28.43 ps

With ``SKIP_VT_SWAP`` the endpoint above keeps 81.74 ps. Forbidding
downsizing as well moved the worst loss to another endpoint
(``load_product_im_high_s4[21]``, 42.0 ps), which was not traced further.
The last row needs an option that OpenROAD does not have. The flow now sets
``SKIP_VT_SWAP`` for the global-route stage alone, in ``flow/global_route.tcl``,
so the tree stage's repair still trades thresholds.

The stage check
---------------

``make margins-all`` times the five databases (synthesis with the wire load,
placement, the tree with propagated clocks, global route, and the routed
design with its SPEF) and compares each pair. The slack tables now hold every
timed endpoint, 40,847 after placement, where they held the 2,000 worst of
each path group and lost 11 of the placed worst 500 at the tree stage. A
comparison that cannot be made fails: an endpoint of the earlier worst 500
that the later table lacks, fewer than 500 endpoints, or a line that does not
read. Scan replacement keeps every flip-flop's name and its D pin, and every
endpoint of the synthesized netlist was found under its own name after
placement. ``make signoff`` runs ``margins-all`` and ``slvt-routed`` among
the own checks, with their reports in ``runs/stage_margins.txt`` and
``runs/slvt_share.txt``.

The SLVT share now counts fill, decap and tap cells apart, which made up
84,000 of the 138,000 components of the routed design and had diluted the
share to 6.6% on the design of record.

Results
-------

Worst 500 endpoints, worst and median loss into the next stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin
     - Design of record
     - This run
   * - synthesis
     - 120 ps
     - 136.8, 74.6 ps without wires (39.2, -32.0 ps with the wire load)
     - 28.1, -34.7 ps
   * - placement
     - 60 ps
     - 28.9, -12.9 ps
     - 43.9, -0.3 ps
   * - clock tree
     - 35 ps
     - 43.5, -1.6 ps
     - 26.0, -4.5 ps
   * - global route
     - 30 ps
     - 6.8, -0.1 ps
     - 10.4, -0.1 ps

Setup WNS and TNS at SS, and hold at SS, as the stage check times them:

.. list-table::
   :header-rows: 1

   * - Stage
     - Design of record
     - This run
   * - synthesis, no wires
     - +75.47 ps, 0
     - +67.40 ps, 0
   * - synthesis, wire load by fanout
     - -47.82, -986.96 ps
     - -67.22, -1,044.79 ps
   * - placement
     - +6.65 ps, 0, hold +17.29 ps
     - +13.37 ps, 0, hold +16.02 ps
   * - clock tree
     - +28.00 ps, 0, hold +26.72 ps
     - +33.14 ps, 0, hold +25.83 ps
   * - global route
     - +29.70 ps, 0, hold +27.26 ps
     - +32.18 ps, 0, hold +26.43 ps
   * - routed, extracted
     - +30.16 ps, 0, hold +27.04 ps
     - +29.96 ps, 0, hold +25.80 ps

The place-to-tree loss rose from 28.9 to 43.9 ps, at
``u_transform.g_unit[0].u_unit.twiddled_re_s4[11]`` (85.75 to 41.84 ps), and
stays inside its 60 ps margin. The routed design had no router marker, the
last repair found nothing to do (``eco: before, setup 30.46 ps at slow, hold
25.81 ps at slow and 9.73 ps at fast``), the design area was 14,967 um2
against 14,988 um2 and the global-route wire 424,950 um against 439,701 um.
The placed netlist was proved equal to the RTL, the constraint, floorplan and
scan checks passed, and the early sign-off of the placed DEF passed
(placement, exceptions, constrained, sdc). SLVT cells are 6.6% of the placed and 8.6%
of the routed standard cells (8.1% routed in the design of record).

Sign-off timing of the routed design
(``signoff run signoff/bfr.toml --only slack,electrical``, 4 minutes)::

  PASS  electrical   13 of 13 items passed, 240 s
  PASS  slack        36 of 36 items passed, 241 s
  figures: period_ns=0.89286 setup_slack_ns=0.040106 hold_slack_ns=0.009616

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - setup slack, SS, TT, FF
     - +40.1, +206.6, +272.2 ps
     - +534.0, +654.2, +717.2 ps
   * - hold slack, SS, TT, FF
     - +25.6, +15.9, +9.6 ps
     - +25.6, +15.9, +9.6 ps

How each check was seen to fail
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - ``make margins-all``
     - the design of record
     - clock tree to global route, worst loss 43.5 ps against 35, exit 2
   * - ``checks/stage_margin.tcl``
     - the global-route table without one endpoint of the tree stage's worst 500
     - ``1 of the worst 500 endpoints are not found``, ``the comparison cannot be made``
   * - ``checks/stage_margin.tcl``
     - a line without its slack; an earlier table of 299 endpoints
     - ``unread line 40849``; ``holds 299 endpoints, fewer than the worst 500``
   * - ``checks/stage_slack.tcl``
     - constraints without a clock
     - ``no endpoint slack in the report``, no table written
   * - ``checks/stage_slack.tcl``
     - a wire load table without its slope
     - ``wire_load: no sink``, no table written
   * - ``checks/wire_load/placed_nets.tcl``
     - the synthesized database
     - ``1_synth.odb is not placed``
   * - ``checks/wire_load/fit_wire_load.py``
     - a nets table with a field cut off
     - ``placed_nets.tsv:500 has 3 fields``
   * - ``checks/slvt_share.py``
     - the routed DEF with every RVT cell made SLVT
     - ``fail 82.2% of 53570 standard cells``
   * - ``checks/slvt_share.py``
     - the routed DEF with a component line cut short
     - ``line 1954 is an unread component``

Not checked
-----------

The figures of run 009 were not reproduced on this build of the design of
record (136.8, 28.9, 43.5 and 6.8 ps against 127.3, 40.4, 45.0 and 11.2 ps).
The stage check times setup at SS alone, with one extraction corner. The wire
load was fitted to the placed design of record with the current
``flow/layer_rc.tcl``, and must be fitted again (``make wire-load``) when
that file changes. The whole flow ran once with both fixes, so the spread of
the losses from run to run is unknown. The correlation check still writes the
2,000 worst endpoints of each path group, so the stricter stage check can fail
it on an endpoint that it did not write. ``make signoff`` was not run from a
clean checkout.

Derived margins on the layout of release 1.0
--------------------------------------------

The specification now derives each stage margin from the losses of runs 009
to 015 (section Timing): the worst loss counted plus 11.5 ps of spread between
the builds of runs 009 and 011, rounded up to 5 ps and never above the first
estimate. Synthesis comes down from 120 to 55 ps and global route from 30 to
25 ps. Placement and the clock tree keep 60 and 35 ps. The correlation check's
margin from global route into the routed design (``ROUTE_MARGIN_PS``) now
follows the global-route margin, and its 30 ps limit on slack agreement is
unchanged.

``make margins-all NUM_CORES=4`` timed the five databases of run 013 (013b)
afresh, with the derived margins of commit 7296fbc, in 23 s of wall time
(``runs/stage_margins.txt``)::

  stage_margin: worst loss -5.8 ps at u_transform.g_unit[0].u_unit.load_product_common_low_s4[20]$_DFF_P_/D (42.32 to 48.08 ps), median -74.6 ps, margin 55 ps
  stage_margin: worst loss 33.9 ps at u_angle_decode.first_low_3[16]$_DFF_P_/D (116.97 to 83.09 ps), median -21.2 ps, margin 60 ps
  stage_margin: worst loss 17.4 ps at u_transform.u_pc_egress.pc_axis_tdata[38]$_DFFE_PP_/D (116.42 to 99.01 ps), median -4.4 ps, margin 35 ps
  stage_margin: worst loss 11.0 ps at u_transform.g_unit[0].u_unit.operand_sum_s2[16]$_DFF_P_/D (121.45 to 110.40 ps), median 3.9 ps, margin 25 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - First estimate
     - Derived margin
     - Worst loss, run 013
   * - synthesis
     - 120 ps
     - 55 ps
     - -5.8 ps
   * - placement
     - 60 ps
     - 60 ps
     - 33.9 ps
   * - clock tree
     - 35 ps
     - 35 ps
     - 17.4 ps
   * - global route
     - 30 ps
     - 25 ps
     - 11.0 ps

Every loss and slack equals that of the report committed for run 013, to the
hundredth of a picosecond. With ``GLOBAL_ROUTE_MARGIN_PS=10`` on the same
tables the target failed (make exit 2)::

  stage_margin: worst loss 11.0 ps at u_transform.g_unit[0].u_unit.operand_sum_s2[16]$_DFF_P_/D (121.45 to 110.40 ps), median 3.9 ps, margin 10 ps
  stage_margin: the margin is exceeded

``make correlation NUM_CORES=4`` on the same layout gave the committed
figures again (55.3% of 4,401 nets, slacks within -5.8 to +7.1 ps), and its
global-route loss of 7.1 ps lies within the new 25 ps margin. The three other
reports of that target came out byte for byte as committed.

The derived margins were checked on this one layout only. The spread rests on
one pair of builds, timed with the constraints and slack tables of their day,
and only the stage-margin run and run 013 count for the clock tree, whose
margin leaves 9 ps above its worst counted loss. The losses of runs 010, 012
and 013a were not measured, and those of runs 014 and 015 were not recorded
apart. Setup is checked at SS alone.
