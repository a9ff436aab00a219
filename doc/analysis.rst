Courante-BFR resampler: analysis of the routed design
=====================================================

The requirements name four risks of the block: the running phase sum of the
phase aligner, which must close in one core cycle; the butterfly multipliers,
which must meet 1.12 GHz with at most 28% SLVT cells; the corner-turn banks,
where the decoder's writes and the transform's reads meet on wide buses; and
the east edge, where the keep-out narrows the way out for the precoder stream.
This document gives what the routed design of record shows for each, its
timing with crosstalk, its power and its IR drop.

Every figure here was measured on the design of record, run 013 (the layout
013b, built from commit fb8d3f6 with the layout's crosstalk cures on), by
``make analyses``. The target writes its tables to ``build/bfr/analysis`` and
its pictures to ``doc/images``, and needs the final database, DEF and SPEF in
``build/bfr/final``, which it builds first when they are missing. On run 013
it took about 11 minutes with its default of two threads
(``ANALYSIS_CORES``), 8 of them in the IR analysis, on a machine that was also
running the sign-off power run of the hand-off views.

Method
------

Timing is read in the place-and-route tool at SS (0.63 V, 100 C) with the
functional constraints of sign-off's ``func`` mode, propagated clocks and the
flow's own extraction of the routed design (``bfr_top.spef``). The layout
database keeps the aim of timing switching neighbours, and the analysis turns
it off, so these figures are on plain tables as sign-off reads them, except in
the Crosstalk section. Sign-off extracts afresh, so its figures differ by a
few picoseconds:

.. list-table::
   :header-rows: 1

   * - Figure (func, run 013)
     - ``make analyses``
     - Sign-off on the same layout
   * - worst setup slack at SS
     - +64.5 ps
     - +69.7 ps
   * - worst hold slack at SS
     - +31.3 ps
     - +31.2 ps
   * - worst setup slack at FF
     - +282.8 ps
     - +284.6 ps
   * - worst hold slack at FF
     - +10.9 ps
     - +10.5 ps

The sign-off figures come from the partial run of run 013
(``--only slack,electrical``).

The logic depth of a path is the number of cells between its launching
register (or input port) and its capturing register, buffers included. A
group's endpoints are the data and scan pins of its registers.

Running phase sum
-----------------

The aligner keeps one 16-bit phase sum for each column, ``phase[0]`` and
``phase[1]`` of ``u_phase_align``, and adds the CORDIC angle to the sum of the
column in turn. The register that selects the column (``column_1``) and both
sums feed one adder, so the loop holds the column select, the 16-bit adder and
the write select in one cycle.

.. list-table::
   :header-rows: 1

   * - Path (run 013, SS)
     - Endpoints
     - Setup slack
     - Hold slack
     - Cells on the worst path
   * - phase sum to phase sum (the loop)
     - 59
     - +147.6 ps
     - +50.2 ps
     - 20
   * - any register into the phase sums
     - 64
     - +126.3 ps (from ``u_cordic.z[0]``)
     -
     - 19

The worst loop path runs from ``phase[0][0]`` through the operand select and
the carry chain into ``phase[0][15]``, 20 cells deep. The loop keeps 148 ps, a
sixth of the period, and is not near the block's critical path (+64.5 ps, in
the butterfly units). With crosstalk timed it keeps +129.0 ps, and the path
from the CORDIC +103.3 ps. Its hold at FF is +14.6 ps.

Butterfly multipliers
---------------------

Each butterfly unit has two multipliers, the load-path twiddle multiplier and
the butterfly's own, each a three-product complex multiply in two stages: the
products into the ``*product*`` registers, then the sum and rounding behind
them (``load_result_s5``, ``twiddled_*_s4``).

.. list-table::
   :header-rows: 1

   * - Unit (run 013, SS)
     - Stage
     - Endpoints
     - Setup slack
     - Cells on the worst path
     - Worst path starts at
   * - ``g_unit[0]``
     - product
     - 582
     - +75.2 ps
     - 21
     - load twiddle table (``u_table.sin_value[1]``)
   * - ``g_unit[0]``
     - sum and round
     - 359
     - +89.5 ps
     - 18
     - ``product_common_high_s3``
   * - ``g_unit[1]``
     - product
     - 582
     - +64.5 ps
     - 21
     - load twiddle table (``u_table.sin_value[0]``)
   * - ``g_unit[1]``
     - sum and round
     - 359
     - +77.3 ps
     - 19
     - ``load_product_common_low_s4``

The multipliers meet 1.12 GHz at SS with 64.5 ps or more, and the product
stage of ``g_unit[1]`` holds the block's worst path. Instances are counted by
their RTL name, so the buffers that the flow added count for the block only.
Fill, decap and tap cells and the macros are left out.

.. list-table::
   :header-rows: 1

   * - Scope (run 013)
     - Logic instances
     - SLVT instances
     - SLVT share
   * - ``u_transform.g_unit[0]``
     - 11,228
     - 2,029
     - 18.1%
   * - ``u_transform.g_unit[1]``
     - 11,266
     - 2,037
     - 18.1%
   * - whole block
     - 57,114
     - 7,308
     - 12.8%

The specification's cap is 28% of instances. The units use 18.1%, and the
block 12.8%, against 12.0%, 11.2% and 8.1% before the crosstalk cures. The
share rose with the cures, because repair meets the neighbours' delay largely
by threshold voltage: 15,101 of the 18,022 cells resized at the clock tree
stage changed it, against 7,870 in the layout before run 013.

Corner-turn banks
-----------------

The eight 128x64 banks stand in two columns with their pins facing one channel.
Paths into the macros start at the bank write and address registers, paths out
of them end in the read registers beside each macro (``u_bank.rdata``), and
the read lanes carry those registers on to the butterfly units.

.. list-table::
   :header-rows: 1

   * - Paths (run 013)
     - Endpoints
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - into the macros (address, data, enables)
     - 584
     - +217.1 ps
     - +114.2 ps
     - +26.6 ps
   * - out of the macros into the read registers
     - 512
     - +553.7 ps
     - +149.5 ps
     - +164.3 ps
   * - read registers onward
     - 576
     - +455.6 ps
     - +38.0 ps
     - +14.6 ps

The macros' timing views are typical only, so the bank paths are estimates
with the 10% derate of the constraints. Their setup slack is ample at both
ends, and the closest figure is the hold of the read registers onward at FF.

Global-route usage is the routed placement routed again by the open global
router (OpenROAD) with the flow's settings (M2 to M7, 0.25 layer adjustment)
after the detailed wires were removed from a copy. A gcell's usage is its
demand over its capacity on all layers. Gcells over a macro are left out of
the regions, since the macros block M1 to M4.

.. list-table::
   :header-rows: 1

   * - Region (run 013)
     - Gcells
     - Mean usage
     - 95th percentile
     - Highest
     - Over 90%
   * - channel between the bank columns (61.2 to 81.2 um, 47.5 to 140.4 um)
     - 5,705
     - 53.6%
     - 73.0%
     - 91.9%
     - 0.0%
   * - ring of 5 um around both columns, channel included
     - 10,856
     - 48.0%
     - 70.3%
     - 91.9%
     - 0.0%
   * - whole die, off the macros
     - 77,747
     - 49.4%
     - 71.4%
     - 100%
     - 0.1%

The channel carries about 4 points more than the die on average and has one
gcell above 90% and none at capacity, so the wide buses into and out of the
banks route without crowding.

East edge and precoder outputs
------------------------------

.. list-table::
   :header-rows: 1

   * - Paths (run 013)
     - Endpoints
     - Setup at SS
     - Hold at SS
     - Hold at FF
     - Cells on the worst setup path
   * - ``pc_axis_tdata``, ``_tuser``, ``_tlast``, ``_tvalid`` outputs
     - 82
     - +267.0 ps
     - +87.8 ps
     - +40.4 ps
     - 2
   * - from ``pc_axis_tready``
     - 112
     - +67.8 ps
     - +105.6 ps
     - +40.4 ps
     - 9

The placed design matches the floorplan of the specification: the precoder
egress stands on the east edge below the keep-out. Its 2,362 cells lie
between 4.1 and 35.6 um from the east edge and between 59.8 and 88.2 um from
the south edge (the middle 90% of their centres, median 17.6 um from the
edge), and the highest of them is 13.8 um below the keep-out, which starts at
113.64 um. The east pins lie between 2.2 and 87.9 um, so the egress faces
them directly.

.. list-table::
   :header-rows: 1

   * - Figure (83 precoder port nets, run 013)
     - Mean
     - Longest
   * - routed length of the port net
     - 3.3 um
     - 5.6 um
   * - distance of its driving cell from the east edge
     - 2.7 um
     - 4.1 um

Each output leaves through a port buffer beside its pin. The strip 15 um deep
along the east edge, from the south edge to 5 um above the highest precoder pin
(0 to 93.0 um), routes at 42.7% on average (95th percentile 65.7%, highest
80.0%), and the keep-out at 31.2% (highest 45.7%), since only M5 to M7 pass
over it. The edge is not crowded. The closest precoder path is from
``pc_axis_tready`` into the egress registers, 9 cells deep, with +67.8 ps at SS.

Crosstalk
---------

Sign-off times no crosstalk. The place-and-route tool can add the effect of
switching neighbours to its timing, from the coupling capacitance of the
extraction and the timing windows of the neighbours. From run 013 on every
layout step from the floorplan on times with the neighbours and cures the nets
that they disturb. ``make analyses`` times the routed design three times at
SS and again at FF: on plain tables, as sign-off does; with the tool's
corrections switched on but each held at one, which must and does give the
plain figures; and with the neighbours' coupling as the only correction. The
settings are given in "Tools", section Notes.

The design of record before run 013 (commit 92afdcd, laid out without the
cures) failed once its neighbours were timed: setup at SS by 28.4 ps on 166
endpoints, mostly in the butterfly units, and hold at FF by 11.9 ps on 479
endpoints, mostly the words of the feedback FIFO's entries. Run 013 was laid
out with the cures and passes both:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (92afdcd), with crosstalk
     - Run 013, plain tables
     - Run 013, with crosstalk
     - Change over the plain worst 500, mean and largest
   * - setup at SS, worst
     - -28.4 ps
     - +64.5 ps
     - +20.8 ps
     - -27.6 ps, -59.2 ps
   * - setup at SS, mean of the worst 500
     - +6.7 ps
     - +101.9 ps
     - +73.0 ps
     -
   * - setup at SS, failing endpoints
     - 166 (total -1,380 ps)
     - 0
     - 0
     -
   * - hold at SS, worst
     - +4.6 ps
     - +31.3 ps
     - +29.6 ps
     - -2.4 ps, -11.2 ps
   * - hold at FF, worst
     - -11.9 ps
     - +10.9 ps
     - +9.6 ps
     - -1.0 ps, -5.1 ps
   * - hold at FF, mean of the worst 500
     - -3.5 ps
     - +13.7 ps
     - +12.3 ps
     -
   * - hold at FF, failing endpoints
     - 479 (total -1,774 ps)
     - 0
     - 0
     -
   * - setup at FF, worst
     - +207.9 ps
     - +282.8 ps
     - +262.1 ps
     - -12.4 ps, -43.6 ps

The neighbours still take up to 59 ps from a setup path at SS, but the layout
now leaves room for it: the plain worst slack rose from +30.2 to +64.5 ps, and
no endpoint fails with crosstalk at either corner. The worst path with
crosstalk is the product stage of ``g_unit[1]``, from the load twiddle table
(``u_table.cos_value[0]``) into ``load_product_common_high_s4[18]``, 24 cells
deep.

For the risks the change is as follows.

.. list-table::
   :header-rows: 1

   * - Paths (run 013)
     - Setup at SS, plain
     - Setup at SS, with crosstalk
   * - phase sum loop
     - +147.6 ps
     - +129.0 ps
   * - multipliers, product stage (unit 0, unit 1)
     - +75.2, +64.5 ps
     - +40.6, +20.8 ps
   * - multipliers, sum and round (unit 0, unit 1)
     - +89.5, +77.3 ps
     - +62.1, +50.8 ps
   * - into the corner-turn macros
     - +217.1 ps
     - +153.2 ps
   * - precoder outputs
     - +267.0 ps
     - +234.0 ps
   * - from ``pc_axis_tready``
     - +67.8 ps
     - +51.3 ps

.. list-table::
   :header-rows: 1

   * - Paths (run 013)
     - Hold at FF, plain
     - Hold at FF, with crosstalk
   * - phase sum loop
     - +14.6 ps
     - +12.4 ps
   * - into the corner-turn macros
     - +26.6 ps
     - +16.4 ps
   * - corner-turn read registers onward
     - +14.6 ps
     - +12.7 ps
   * - precoder outputs
     - +40.4 ps
     - +38.3 ps

Crosstalk in both modes
~~~~~~~~~~~~~~~~~~~~~~~

``make crosstalk`` times setup and hold of the routed design with its
neighbours in both modes at SS, TT and FF, and writes one table for each mode
and corner (``crosstalk_func_SS.tsv`` to ``crosstalk_shift_FF.tsv``) and a
summary of the six (``crosstalk.tsv``). Releases 1.1 and 1.2 were timed at SS
and FF only, and TT was added for release 1.4. Mode ``func`` uses sign-off's
functional constraints. Mode ``shift`` uses ``analysis/shift_timing.sdc``,
which takes sign-off's shift clocking (10 ns, reg_clk divided by 1, 3 ns port
delays) but leaves ``test_mode`` and ``scan_en`` free. Sign-off's own shift
mode sets both to 1 by case analysis, and a clock gate held open by a
constant test enable can pass no edge in the layout's timer, which would
leave every gated register, the SRAM macros and their read registers
untimed. Left free, the enables keep the gates passing core_clk and mac_clk.
Both enables are held at 1 for the whole of shift, so paths from them are
false in this analysis, because their 3 ns port delay would otherwise meet
the 890 ps bound between mac_clk and core_clk. The functional inputs of the
scan flip-flops are timed at the shift clocks as well, which is no wider than
sign-off's shift constraints in this timer, since case analysis of the scan
enable does not remove those checks.

Before any timing, every clock pin must carry a clock: those of the
registers (13,173), of the 12 SRAM macros (``clk`` of ``fakeram7_128x64`` and
``fakeram_256x64``, whatever drives it, a clock gate included) and of the
clock gates (163). A pin without one fails the run with a nonzero exit and
the message ``crosstalk: FAIL``, and the pins are listed in
``crosstalk_<mode>_<corner>_unclocked.tsv``. A run that finds other than 12
macro clock pins fails as well.

``make crosstalk-bad`` runs the shift analysis at SS with the arcs of one
clock gate disabled, named by ``CROSSTALK_BAD_GATE``
(``u_transform.u_corner_turn.u_lane_gate.u_icg`` by default), and passes only
when that run fails on unclocked pins. On release 1.1 it failed as it must,
with 64 register clock pins (the read lane registers behind that gate)
without a clock. With the macro clock buffer ``sram_clock_buffer_0`` named
instead, it failed on the one macro pin behind it
(``u_transform.u_corner_turn.g_bank[0].u_bank.u_macro/clk``).

``make crosstalk-check`` holds the summary to the specification's corners.
With neighbours timed, setup at SS and hold at SS and FF must be at least 0
in both modes, and every clock pin must carry a clock. The check writes the
table and its verdict to ``runs/crosstalk.txt`` (``runs/bfr-tri/crosstalk.txt``
with ``LEVEL=bfr-tri``) and fails on any miss, on a missing mode or corner and
on a line that it cannot read. Setup at FF and both checks at TT are timed and
reported, with no limit of their own. The specification sets no timing target
at TT, and the two other corners bound it, because every cell is faster at
TT than at SS and slower than at FF. In every layout timed here TT
setup stands above SS setup and TT hold above FF hold, in both modes (tables
below), so a TT figure under zero would come with a miss at SS or FF.
``make crosstalk-limits-bad`` runs the check on three tables in
``tests/faults`` (setup at SS below zero, hold at SS below zero, no TT row in
``func``) and passes only when each of them fails.

The figures below are those of release 1.1, its final design of record (runs
017 and 018), timed by ``make crosstalk`` with ``FINAL_DIR`` set to that
release's final folder.

.. list-table::
   :header-rows: 1

   * - Release 1.1
     - Setup, plain
     - Setup, with crosstalk
     - Hold, plain
     - Hold, with crosstalk
     - Clock pins without a clock
   * - func at SS
     - +64.6 ps
     - +24.2 ps
     - +31.3 ps
     - +29.6 ps
     - 0
   * - func at FF
     - +282.8 ps
     - +261.8 ps
     - +10.9 ps
     - +4.9 ps
     - 0
   * - shift at SS
     - +540.6 ps
     - +442.6 ps
     - +31.3 ps
     - +25.8 ps
     - 0
   * - shift at FF
     - +720.4 ps
     - +667.4 ps
     - +10.9 ps
     - +1.4 ps
     - 0

No endpoint fails in either mode. The closest figure is hold at FF with
crosstalk. In ``func`` it ends at ``u_regs.ctrl[3]`` (D), a flip-flop that
ECO 1 added (release 1.0 kept +9.6 ps on run 013). In ``shift`` it ends at
the functional input of ``u_regs.irq`` (+1.4 ps), which shift never
captures. The worst shift setup path is the feedback FIFO's read
data under the 890 ps crossing bound. The same runs with sign-off's shift
constraints in place of ``analysis/shift_timing.sdc`` also found every clock
pin clocked, gave the same plain figures, and gave +454.9 ps of setup at SS
and +3.4 ps of hold at FF with crosstalk, so the gates held open by case
analysis did pass their edges in this version of the timer on release 1.1.

Release 1.2 gates each macro clock and each read-data register. The check
reads the macro pins and registers themselves, so those gates need nothing
of their own. The 53 spare flip-flops have their clock tied low, so that the
tree skips them, and are counted apart. On release 1.2's routed design (run
020, ``make crosstalk-check``), every one of 13,238 register, 12 macro and
187 gate clock pins was clocked in both modes:

.. list-table::
   :header-rows: 1

   * - Release 1.2
     - Setup, plain
     - Setup, with crosstalk
     - Hold, plain
     - Hold, with crosstalk
   * - func at SS
     - +50.8 ps
     - +28.8 ps
     - +23.5 ps
     - +22.1 ps
   * - func at TT
     - +197.7 ps
     - +186.9 ps
     - +15.9 ps
     - +15.0 ps
   * - func at FF
     - +271.1 ps
     - +262.7 ps
     - +8.7 ps
     - +8.1 ps
   * - shift at SS
     - +487.8 ps
     - +333.7 ps
     - +23.5 ps
     - +21.4 ps
   * - shift at TT
     - +625.4 ps
     - +522.9 ps
     - +15.9 ps
     - +14.5 ps
   * - shift at FF
     - +697.4 ps
     - +619.5 ps
     - +8.7 ps
     - +7.7 ps

Setup at SS and hold at FF with crosstalk timed are met in both modes, which
is release 1.2's target. The macro inputs hold without a hold buffer, because
each macro pin leads its input registers by 48.2 to 66.8 ps at FF. The TT rows
were timed later, on release 1.2's layout as rebuilt at release 1.3's commit
(run 025, final DEF the same as run 020's), where the SS and FF rows came out
as above.

Release 1.4's two levels were timed by ``make crosstalk-check`` on their
routed designs (run 026, layouts of commit 2177449, ``bfr-tri`` with its own
RC fit). At both levels every one of 13,189 register, 12 macro and 187 gate
clock pins was clocked in both modes, with the unused spare flip-flops counted
apart (61 in ``bfr``, 48 in ``bfr-tri``). Figures are with neighbours timed:

.. list-table::
   :header-rows: 1

   * - Release 1.4
     - ``bfr`` setup
     - ``bfr`` hold
     - ``bfr-tri`` setup
     - ``bfr-tri`` hold
   * - func at SS
     - +28.4 ps
     - +32.9 ps
     - +35.8 ps
     - +31.4 ps
   * - func at TT
     - +176.4 ps
     - +19.8 ps
     - +194.9 ps
     - +18.0 ps
   * - func at FF
     - +245.9 ps
     - +10.4 ps
     - +257.1 ps
     - +10.9 ps
   * - shift at SS
     - +401.1 ps
     - +31.4 ps
     - +402.7 ps
     - +31.0 ps
   * - shift at TT
     - +564.6 ps
     - +19.3 ps
     - +561.9 ps
     - +17.7 ps
   * - shift at FF
     - +648.3 ps
     - +10.4 ps
     - +644.1 ps
     - +9.9 ps

Both levels meet setup at SS and hold at SS and FF in both modes. On plain
tables ``bfr`` keeps +50.2 ps of setup at SS and +12.2 ps of hold at FF in
``func``, and ``bfr-tri`` +67.5 ps and +11.5 ps. The neighbours take 21.8 ps
and 1.8 ps of these in ``bfr``, and 31.7 ps and 0.6 ps in ``bfr-tri``, whose
denser placement loses more setup to them. The worst ``func`` setup path at SS
with neighbours ends in the egress beat counter (``u_pc_egress.beat_count[12]``)
in ``bfr`` and in the operand difference stage of ``g_unit[0]``
(``operand_difference_s2[11]``) in ``bfr-tri``. The closest hold at FF ends
at ``u_regs.window_start[8]`` in ``bfr`` and at ``u_regs.axil_rvalid``
(``func``) and ``u_regs.irq_report`` (``shift``) in ``bfr-tri``. The tables
and verdicts stand in ``runs/crosstalk.txt`` and ``runs/bfr-tri/crosstalk.txt``
with the SHA-256 of each final DEF. ``make crosstalk-bad`` failed as it must at
both levels, with the same 64 read lane registers unclocked.

Power of release 1.2
~~~~~~~~~~~~~~~~~~~~

Sign-off's power of release 1.2 at TT on the workload is 58.87 mW (run 020),
against 94.85 mW for release 1.1 (run record 019 splits that figure). The
specification's SRAM current of 36.0 mW stays as it was, and the macros'
clock pins now draw only for the edges of an access. The standard cells'
standby leakage at SS (``make standby-leakage``, the place-and-route tool's
timer with no activity, taps, fill and decap included) fell from 0.4937 mW to
0.3269 mW:

.. list-table::
   :header-rows: 1

   * - Standby leakage at SS (mW)
     - Release 1.1
     - Release 1.2
   * - LVT
     - 0.0871
     - 0.0574
   * - RVT
     - 0.0701
     - 0.0755
   * - SLVT
     - 0.3365
     - 0.1940
   * - total
     - 0.4937
     - 0.3269

Leakage recovery after the clock tree moved 9,916 cells to slower threshold
voltages (flow manual, section Clock tree). The SLVT cells left, 3,965, lie on
paths within the clock-tree stage's 35 ps margin, so the target of 0.33 mW is
met by 0.003 mW only. The OpenROAD timer reads the same cells of release 1.1
at 0.548 mW, all of the difference in SLVT, and the cause was not found (run
record 019).

Power
-----

Activity comes from the top-level testbench's ``+test=workload`` run on the
RTL: eight reports with auto-replay, 179.7 us of simulated time. The simulator
writes the toggle count and high time of every bit of the design as SAIF. Each
flip-flop, clock gate output and SRAM read-data pin of the routed netlist keeps
its RTL name, so it takes its own bit's counts (13,170 flip-flops, 163 clock
gates, 768 SRAM pins and 146 inputs, all of them found). The timer carries that
activity through the logic between them. The SRAMs' power is what their
Liberty states. Those views are typical only, so the macro rows are the same
at every corner and are estimates.

.. list-table::
   :header-rows: 1

   * - Group, run 013 (mW)
     - SS: internal, switching, leakage
     - SS total
     - TT total
     - FF total
   * - sequential
     - 9.12, 0.49, 0.07
     - 9.68
     - 12.13
     - 15.59
   * - combinational
     - 8.39, 7.01, 0.59
     - 15.99
     - 17.82
     - 23.59
   * - clock tree
     - 1.08, 2.51, 0.03
     - 3.62
     - 4.57
     - 5.97
   * - SRAM macros
     - 36.15, 0.00, 1.55
     - 37.71
     - 37.71
     - 37.71
   * - total
     - 54.75, 10.01, 2.24
     - 66.99
     - 72.22
     - 82.85

At TT the totals split into 57.52 mW internal, 13.06 mW switching and 1.64 mW
leakage, and at FF into 64.12, 17.13 and 1.61 mW. Against the design before
run 013 the combinational logic draws 1.6 mW more at SS, with about 5,000 hold
buffers and more SLVT cells, and the clock tree 0.3 mW less.

Sign-off also takes the workload. Its configuration sets no ``power.workload``,
so it uses the bench run named ``workload``, in mode ``func`` and at its
default corner, TT. It simulates that run on the final netlist without cell
delays. The run that ``make views`` makes on run 013 gives 94.85 mW, of which
73.71 mW are the macros (their Liberty power and 2.5 or 4 mW for each macro
from ``power.macro_mw``), 4.45 mW the clock tree and 1.64 mW leakage. The
clock tree agrees with the figure above within 3%. Sign-off's total is higher,
because it adds the specification's 36 mW of SRAM current to the macros'
Liberty power, and its figure is the one to use for the logic, since the
timer's propagation treats the inputs of each gate as independent and
overstates the combinational power.

Standby leakage
~~~~~~~~~~~~~~~

With no data activity, at SS. The clocks keep their waveforms in this
analysis, so only its leakage is used here.

.. list-table::
   :header-rows: 1

   * - Threshold voltage (run 013)
     - Instances
     - Leakage
     - Share of the cells' leakage
   * - LVT
     - 10,762
     - 0.087 mW
     - 18%
   * - RVT
     - 39,044
     - 0.070 mW
     - 14%
   * - SLVT
     - 7,308
     - 0.337 mW
     - 68%
   * - all standard cells
     - 57,114
     - 0.494 mW
     - 100%
   * - SRAM macros (typical view, estimate)
     - 12
     - 1.547 mW
     -

An SLVT instance leaks about 46 nW at SS, against 8 nW for LVT and 2 nW for
RVT. The 12.8% SLVT share thus gives two thirds of the standard cells' standby
leakage, against half at 8.1% before run 013. At the cap of 28%, with the
extra SLVT cells taken from RVT, the cells would leak about 0.88 mW. The
SRAMs' leakage comes from their typical view at every corner and is three
times that of all the cells.

Macro access
~~~~~~~~~~~~

From release 1.2 on, each macro's clock passes only the edges of an access,
so a macro's Liberty power follows the cycles in which its ``ce`` is high.
``make macro-access`` runs the workload above on the RTL and on a routed
netlist (``ACCESS_NETLIST``, by default the final netlist), the netlist with
the kit's cell models and no delay but the 20 ps clock-to-output of the
flip-flop models. ``analysis/macro_access.py`` counts for each macro the
cycles with ``ce_in`` high and the edges that its clock passed, and stops
when a macro is missing from either run or the two runs differ in length. On
release 1.2's final netlist (the final DEF of runs 020 to 022) the bench
passed, and both runs took 201,248 core cycles:

.. list-table::
   :header-rows: 1

   * - Macros (figures for each)
     - Cycles with ``ce`` high, RTL
     - Cycles with ``ce`` high, netlist
     - Duty, RTL
     - Duty, netlist
     - Clock edges, RTL
     - Clock edges, netlist
   * - corner-turn banks 0 to 3
     - 1,024
     - 1,536
     - 0.509%
     - 0.763%
     - 1,051
     - 1,561
   * - corner-turn banks 4 to 7
     - 1,024
     - 1,538 to 1,539
     - 0.509%
     - 0.764 to 0.765%
     - 1,051
     - 1,562 to 1,563
   * - profile-store banks 0 to 2
     - 16,896
     - 16,896
     - 8.396%
     - 8.396%
     - 16,923
     - 16,921
   * - profile-store bank 3
     - 16,896
     - 16,900
     - 8.396%
     - 8.398%
     - 16,923
     - 16,923

In the RTL a corner-turn bank takes 512 writes and 512 reads, and a
profile-store bank 512 writes and 16,384 reads. The netlist reads each
corner-turn bank 1,024 times. Each clock passes 25 to 27 edges more than its
accesses, in the core reset at the start, which holds every functional clock
gate open. The netlist's few extra cycles on banks 4 to 7 and profile-store
bank 3 fall in the first 4 ns, before the reset reaches their registers,
because its flip-flops start from other values than the RTL's (seen in a
short run with every net dumped). Release 1.1 gave the same duties (run
record 019), and sign-off's own netlist run of release 1.2 gives the
corner-turn banks 0.763% as well.

Each corner-turn bank's read request is set from the lane that reads it
(``rtl/bfr_corner_turn.sv``, line 140)::

    bank_read[bank] <= rd_valid & lane_enable[2'(bank - int'(rd_tone[2:1]))];

A size cast keeps the signedness of its operand (IEEE 1800-2017, 6.24.1), and
``bank - int'(rd_tone[2:1])`` is a signed ``int``, so the index is a signed
2-bit value from -2 to 1. For two of the four rotations of each bank it is
negative, and the read lies outside ``[3:0]`` and gives x. The bench's
two-state simulator reads 0 there (the four-state simulator gives x), so the
RTL requests bank b only when ``rd_tone[2:1]`` equals b. Synthesis takes the x
as a free value, warns at this line, and from its first stage on reads
``lane_enable`` through bit 0 of the index alone. With two butterfly units the
corner turn has one lane, and each request then depends on ``rd_tone[1]``
alone. Bank b is also requested when ``rd_tone[2:1]`` equals b xor 2, one of
its two rotations with x. Release 1.2's final netlist holds these cells:

.. list-table::
   :header-rows: 1

   * - Flip-flops (``u_transform.u_corner_turn``)
     - D net
     - Driver
     - Function
   * - ``bank_read[0]$_SDFF_PP0_``, ``bank_read[2]$_SDFF_PP0_``
     - ``_2139_``
     - AND3x1 ``_3131_``
     - ``rd_valid & lane_enable[0] & rst_n & ~rd_tone[1]``
   * - ``bank_read[1]$_SDFF_PP0_``, ``bank_read[3]$_SDFF_PP0_``
     - ``_2140_``
     - AND3x1 ``_3132_``
     - ``rd_valid & lane_enable[0] & rst_n & rd_tone[1]``

Both gates take net ``_2138_`` (AND2x2 ``_3130_`` of ``ct_rd_valid`` and the
core reset register) and net ``_1936_`` (``ct_rd_lane_enable``). Gate
``_3132_`` takes ``ct_rd_tone[1]`` through net ``net869``, and ``_3131_`` its
inverse through INVx2 ``_2416_``. No cone holds ``ct_rd_tone[2]``. The four
flip-flops remain only because synthesis keeps every register by name. The
corner turn synthesized alone keeps two.

Every read cycle thus reads two banks of the read buffer (b and b xor 2)
where the RTL reads one. The outputs do not change, because the lane select
behind the read registers takes only bank ``{select_buffer,
select_rotation}``, the one that the RTL reads. The other word loads its own
bank's read-data register and is never taken, and a write to that bank in the
same cycle still wins its ``ce``. The lane-read assertion asks only that the
addressed bank was read. The equivalence check cannot see the difference,
because the reference of the RTL is written by the synthesis tool's own
reader, which reads the index through its bit 0 in the same way and lists the
place among its findings as an x.

An unsigned index at line 140 removes the extra reads, for example
``lane_enable[2'(unsigned'(bank - int'(rd_tone[2:1])))]``, or a ``logic
[1:0]`` lane as in the address loop below it. Synthesized alone at one lane,
the corner turn with that line keeps four requests, each with ``rd_tone[2]``
in its cone, and synthesis gives no warning. A synthesis setting that reads
such short signed indexes as unsigned does the same on the line as released.
Either way the netlist changes, so the fix waits for the next layout. Two
other reads that synthesis flags past an end (``bfr_angle_decode.sv`` line
173, ``bfr_pc_egress.sv`` line 71) were not examined.

The fix would save the power of the extra reads. From sign-off's instance
table of release 1.2 at TT (run 020):

.. list-table::
   :header-rows: 1

   * - Corner-turn part
     - Power
     - Share due to the extra reads
     - Saving
   * - macro clock pins (2.69 pJ for each edge that a gate passes)
     - 0.188 mW
     - 512 of 1,561 passed edges
     - 0.062 mW
   * - read-data registers and their clock gates
     - 0.010 mW
     - half of the register loads
     - about 0.003 mW
   * - outputs of the macro clock gates
     - 0.001 mW
     - a third
     - below 0.001 mW
   * - lane select and other logic
     - 0.016 mW
     - not separated
     - not counted
   * - total
     -
     -
     - about 0.065 mW

That is 0.11% of the 58.87 mW. Sign-off adds the specification's SRAM current
whatever a macro does, so its figure holds no array current for the extra
reads. Taken as the current at one access each cycle (2.5 mW at 1.12 GHz,
2.23 pJ an access), the 4,096 extra reads of the workload would draw another
0.051 mW, so the fix saves at most about 0.12 mW on this workload. The SRAM
figures rest on the typical-only Liberty view and are estimates.

Release 1.4 reads the lane as an unsigned index (a ``logic [1:0]`` lane, as
in the address loop). On ``bfr``'s final netlist of run 026 every corner-turn
bank is accessed in 1,024 to 1,027 cycles against 1,024 on the RTL, the few
more again in the first 4 ns, so the duty is 0.509% on both and the netlist
reads one bank in each read cycle. ``make macro-access-check`` compares every
bank, allowing eight such power-up cycles, and ``make macro-access-bad`` shows
it failing on a copy of the RTL whose read request also enables the next
lane's bank. Sign-off's power of the macros at TT fell from 38.753 mW
(release 1.2, run 021) to 38.691 mW (``bfr``, run 027), 0.062 mW, as
estimated above for the macro clock pins. The whole block gives 58.795 mW
against 58.868 mW, 0.073 mW less, the rest of the difference being the new
layout. ``bfr-tri`` gives 38.691 mW for the macros and 59.027 mW in all.

IR drop
-------

The static drop is computed by the open tool's grid analysis at TT (0.70 V)
with the workload activity above, each 128x64 macro at 2.5 mW and each 256x64
at 4 mW, the platform's layer resistances (M8 and M9 at the extraction rules'
values), and every M9 strap of the block's supply pins as a source.

.. list-table::
   :header-rows: 1

   * - Net (run 013)
     - Worst drop
     - Mean drop
     - Limit
   * - VDD
     - 15.6 mV (2.22%)
     - 5.2 mV
     - 3%
   * - VSS
     - 16.3 mV (2.33%)
     - 5.5 mV
     - 3%

Sign-off's own analysis of run 013, in ``make views``, gives 2.29% on VDD and
2.40% on VSS. The drop is highest in the bank channel and in the gaps between
the profile-store banks, where the macro currents join those of the densest
logic.

Pictures
--------

Each picture is of the design of record, run 013 (commit fb8d3f6), as
``make analyses`` draws it.

.. figure:: images/units.png

   Placement by unit: front end (unpacker, decoder, ingress) blue, phase
   aligner orange, corner-turn red, butterfly unit 0 teal, butterfly unit 1
   green, transform control and profile store yellow, precoder egress purple,
   registers and resets pink, cells added by the flow grey, macros light grey,
   keep-out brown.

.. figure:: images/clock_tree.png

   Clock trees, one line from each driver to each of its loads: core_clk blue,
   its gated branches (working-store words, egress, transform control, reg_clk)
   green, mac_clk red.

.. figure:: images/congestion.png

   Global-route usage, from blue (low) to red (at capacity). The macros show
   red because M1 to M4 are blocked over them.

.. figure:: images/ir_drop.png

   Static IR drop on VDD at TT with the workload's activity, from blue (least)
   to red (15.6 mV). The macros carry no cell pins and show black.

Limits of these figures
-----------------------

- Timing with crosstalk was run at SS and FF in mode ``func`` only on run
  013. Both modes were timed at SS and FF on releases 1.1 and 1.2, and at
  SS, TT and FF on release 1.2's rebuild and on release 1.4 (see Crosstalk in
  both modes).
- Power rests on RTL activity carried through the logic by the timer, and the
  combinational part is overstated (see Power). Glitches are not counted.
- The SRAM figures (bank paths, macro power and leakage) rest on typical-only
  views and are estimates.
- Global-route usage comes from the open router on the final placement, not
  from the routes of the flow's own global-route stage.
- Only one layout of run 013 was analysed. Layouts of the same inputs differ
  by several picoseconds from one machine to the next (run 011).
