Courante-BFR resampler: analysis of the routed design
=====================================================

The requirements name four risks of the block: the running phase sum of the
phase aligner, which must close in one core cycle; the butterfly multipliers,
which must meet 1.12 GHz with at most 28% SLVT cells; the corner-turn banks,
where the decoder's writes and the transform's reads meet on wide buses; and
the east edge, where the keep-out narrows the way out for the precoder stream.
This document gives what the routed design of record shows for each, its
timing with crosstalk, its power and its IR drop.

Every figure here was measured on the design of record built from commit
92afdcd (a copy of its build, with the files of ``build/bfr/final``) by
``make analyses``, which writes its tables to ``build/bfr/analysis`` and its
pictures to ``doc/images``. On that build ``make analyses`` takes 4 minutes
43 seconds with its default of two threads (``ANALYSIS_CORES``), three of them
in the IR analysis. It needs the final database, DEF and SPEF, and builds them
first when they are missing.

Method
------

Timing is read in the place-and-route tool at SS (0.63 V, 100 C) with the
functional constraints of sign-off's ``func`` mode, propagated clocks and the
flow's own extraction of the routed design (``bfr_top.spef``). The constraints
are those that give reg_clk as edges 1, 2 and 5 of core_clk, while the build
was laid out with reg_clk as a division by two. Sign-off extracts afresh, so
its figures differ by a few picoseconds:

.. list-table::
   :header-rows: 1

   * - Figure (func, SS)
     - ``make analyses``
     - Sign-off on the same build
   * - worst setup slack
     - +30.2 ps
     - +35.6 ps
   * - worst hold slack
     - +27.0 ps
     - +27.1 ps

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

   * - Path
     - Setup slack
     - Hold slack
     - Cells on the worst path
   * - phase sum to phase sum (the loop)
     - +71.0 ps
     - +52.0 ps
     - 23
   * - any register into the phase sums
     - +61.4 ps (from ``column_1``)
     -
     - 23

The worst loop path runs from ``phase[1][0]`` through the operand select, a
carry chain of 10 full adders and 2 majority gates with their inverters, and
the write select into ``phase[0][15]``. With 71 ps to spare the loop is not the block's critical path
(+30.2 ps, in the butterfly units). With crosstalk timed it keeps +50.7 ps, and
the path from the column select +29.0 ps.

Butterfly multipliers
---------------------

Each butterfly unit has two multipliers, the load-path twiddle multiplier and
the butterfly's own, each a three-product complex multiply in two stages: the
products into the ``*product*`` registers, then the sum and rounding behind
them (``load_result_s5``, ``twiddled_*_s4``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Stage
     - Setup slack
     - Cells on the worst path
     - Worst path starts at
   * - ``g_unit[0]``
     - product
     - +32.3 ps
     - 23
     - load twiddle table register
   * - ``g_unit[0]``
     - sum and round
     - +47.0 ps
     - 17
     - ``load_product_re_high_s4``
   * - ``g_unit[1]``
     - product
     - +36.0 ps
     - 16
     - ``twiddle_re_s2``
   * - ``g_unit[1]``
     - sum and round
     - +30.8 ps
     - 19
     - ``product_im_high_s3``

The multipliers meet 1.12 GHz at SS with 30.8 ps or more, and they hold the
block's worst paths. They do so with a small SLVT share. Instances are counted
by their RTL name, so the buffers that the flow added count for the block only.
Fill, decap and tap cells and the macros are left out.

.. list-table::
   :header-rows: 1

   * - Scope
     - Logic instances
     - SLVT instances
     - SLVT share
   * - ``u_transform.g_unit[0]``
     - 11,211
     - 1,350
     - 12.0%
   * - ``u_transform.g_unit[1]``
     - 11,237
     - 1,262
     - 11.2%
   * - whole block
     - 53,988
     - 4,370
     - 8.1%

The specification's cap is 28% of instances, so the units hold their timing
with less than half of it.

Corner-turn banks
-----------------

The eight 128x64 banks stand in two columns with their pins facing one channel.
Paths into the macros start at the bank write and address registers, paths out
of them end in the read registers beside each macro (``u_bank.rdata``), and
the read lanes carry those registers on to the butterfly units.

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup slack
     - Hold slack
   * - into the macros (address, data, enables)
     - +307.6 ps
     - +78.2 ps
   * - out of the macros into the read registers
     - +556.5 ps
     - +166.4 ps
   * - read registers onward
     - +418.9 ps
     - +44.1 ps

The macros' timing views are typical only, so the bank paths are estimates
with the 10% derate of the constraints. Their slack is ample at both ends.

Global-route usage is the routed placement routed again by the open global
router (OpenROAD) with the flow's settings (M2 to M7, 0.25 layer adjustment)
after the detailed wires were removed from a copy. A gcell's usage is its
demand over its capacity on all layers. Gcells over a macro are left out of
the regions, since the macros block M1 to M4.

.. list-table::
   :header-rows: 1

   * - Region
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
     - 0.1%
   * - ring of 5 um around both columns, channel included
     - 10,856
     - 49.2%
     - 73.0%
     - 91.9%
     - 0.0%
   * - whole die, off the macros
     - 77,747
     - 49.8%
     - 71.4%
     - 100%
     - 0.1%

The channel carries about 4 points more than the die on average and has no
gcell at capacity, so the wide buses into and out of the banks route without
crowding.

East edge and precoder outputs
------------------------------

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup slack
     - Hold slack
     - Cells on the worst setup path
   * - ``pc_axis_tdata``, ``_tuser``, ``_tlast``, ``_tvalid`` outputs
     - +162.5 ps
     - +98.8 ps
     - 4
   * - from ``pc_axis_tready``
     - +118.8 ps
     - +87.9 ps
     - 8

The precoder egress is placed between the butterfly units, at 128 to 159 um
from the west edge (the middle 90% of its cells), and not against the east edge
below the keep-out. Each output therefore leaves through a port buffer near the
egress and a long wire to its pin.

.. list-table::
   :header-rows: 1

   * - Figure (83 precoder port nets)
     - Mean
     - Longest
   * - routed length of the port net
     - 50.1 um
     - 107.1 um
   * - distance of its driving cell from the east edge
     - 39.0 um
     - 79.9 um

The strip 15 um deep along the east edge, from the lowest precoder pin to the
highest, routes at 43.6% on average (95th percentile 66.7%, highest 85.7%), and
the keep-out itself at 31.1%, since only M5 to M7 pass over it. The edge is not
crowded. The long port nets are the cost, and they matter once crosstalk is
timed (see below).

Crosstalk
---------

The floorplan hook turns off the place-and-route tool's crosstalk repair, and
sign-off times no crosstalk. The tool's timing can add the effect of switching
neighbours, from the coupling capacitance of the extraction and the timing
windows of the neighbours. ``make analyses`` times the routed design three
times at SS and again at FF: on plain tables, as sign-off does; with the
tool's corrections switched on but each held at one, which must and does give
the plain figures; and with the neighbours' coupling as the only correction.
The settings are given in "Tools", section Notes.

.. list-table::
   :header-rows: 1

   * - Check
     - Plain tables
     - With crosstalk
     - Change of the worst
     - Change over the plain worst 500, mean and largest
   * - setup at SS, worst
     - +30.2 ps
     - -28.4 ps
     - -58.6 ps
     - -47.1 ps, -81.1 ps
   * - setup at SS, mean of the worst 500
     - +59.4 ps
     - +6.7 ps
     -
     -
   * - setup at SS, failing endpoints
     - 0
     - 166 (total -1,380 ps)
     -
     -
   * - hold at SS, worst
     - +27.0 ps
     - +4.6 ps
     - -22.5 ps
     - -5.2 ps, -22.1 ps
   * - hold at FF, worst
     - +10.2 ps
     - -11.9 ps
     - -22.1 ps
     - -3.1 ps, -7.4 ps
   * - hold at FF, mean of the worst 500
     - +12.7 ps
     - -3.5 ps
     -
     -
   * - hold at FF, failing endpoints
     - 0
     - 479 (total -1,774 ps)
     -
     -
   * - setup at FF, worst
     - +270.9 ps
     - +207.9 ps
     - -63.0 ps
     - -22.6 ps, -76.2 ps

**With crosstalk timed, the design of record fails setup at SS by 28.4 ps on
166 endpoints and hold at FF by 11.9 ps on 479 endpoints.** Of the setup
failures 122 lie in the butterfly units (the twiddle table registers, the
operand and product registers of both multipliers and the result registers),
24 in the angle decoder and 15 in the phase aligner (their table and
multiplier registers), 3 on the FIFO read data, 1 in the unpacker and 1 on a
scan output. The worst runs from a load exponent register of ``g_unit[1]``
through the twiddle table's logic into ``u_load_twiddle.u_table.cos_value[13]``.
Of the hold failures 469 are words of the feedback FIFO's entries, which take
the MAC port's data, 9 are data pins of two corner-turn banks and a profile
bank, and the worst is the first synchronizer stage of ``mac_rst_n``. None of
the failing hold endpoints is among the plain worst 500, so they lose more
than 13 ps each to their neighbours.

For the risks above the change is as follows.

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup, plain
     - Setup, with crosstalk
   * - phase sum loop
     - +71.0 ps
     - +50.7 ps
   * - multipliers, product stage (unit 0, unit 1)
     - +32.3, +36.0 ps
     - -19.1, -16.2 ps
   * - multipliers, sum and round (unit 0, unit 1)
     - +47.0, +30.8 ps
     - -6.7, -7.8 ps
   * - into the corner-turn macros
     - +307.6 ps
     - +229.2 ps
   * - precoder outputs
     - +162.5 ps
     - +20.2 ps

.. list-table::
   :header-rows: 1

   * - Paths
     - Hold at FF, plain
     - Hold at FF, with crosstalk
   * - phase sum loop
     - +16.5 ps
     - +13.9 ps
   * - into the corner-turn macros
     - +14.7 ps
     - -0.7 ps
   * - corner-turn read registers onward
     - +13.1 ps
     - +10.5 ps
   * - precoder outputs
     - +46.1 ps
     - +44.8 ps

The design of record is therefore not safe against crosstalk. The remedy is to
turn the tool's crosstalk cures back on in the floorplan hook and close the
layout with them. Until that build is analysed, the margins above hold only
for a sign-off that leaves crosstalk out.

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

   * - Group (mW)
     - SS: internal, switching, leakage
     - SS total
     - TT total
     - FF total
   * - sequential
     - 9.17, 0.52, 0.07
     - 9.75
     - 12.21
     - 15.66
   * - combinational
     - 7.38, 6.75, 0.30
     - 14.43
     - 16.79
     - 22.25
   * - clock tree
     - 1.38, 2.56, 0.03
     - 3.96
     - 4.98
     - 6.54
   * - SRAM macros
     - 36.15, 0.00, 1.55
     - 37.71
     - 37.71
     - 37.71
   * - total
     - 54.07, 9.82, 1.95
     - 65.85
     - 71.68
     - 82.16

At TT the totals split into 57.27 mW internal, 12.81 mW switching and 1.60 mW
leakage, and at FF into 63.78, 16.80 and 1.58 mW.

Sign-off also takes the workload. Its configuration sets no ``power.workload``,
so it uses the bench run named ``workload``, in mode ``func`` and at its
default corner, TT. It simulates that run on the final netlist without cell
delays and reports:

.. list-table::
   :header-rows: 1

   * - Sign-off figure (TT)
     - Value
   * - ``power_mw``
     - 94.84 mW
   * - internal, switching, leakage
     - 50.31, 6.94, 1.60 mW
   * - clock, sequential, combinational
     - 4.86, 11.22, 5.06 mW
   * - macros (Liberty and 2.5 or 4 mW for each macro from ``power.macro_mw``)
     - 73.71 mW
   * - workload length, energy
     - 179,681.6 ns, 17,041 nJ

The two agree on the clock tree (5.0 against 4.9 mW) and the flip-flops (12.2
against 11.2 mW). The combinational figure here is three times sign-off's,
because the timer's propagation treats the inputs of each gate as independent,
where sign-off counts the toggles that the gates really make. Sign-off's
figure is the one to use for the logic. Its total is nonetheless higher,
because it adds the specification's 36 mW of SRAM current to the macros'
Liberty power.

Standby leakage
~~~~~~~~~~~~~~~

With no activity at all, at SS:

.. list-table::
   :header-rows: 1

   * - Threshold voltage
     - Instances
     - Leakage
     - Share of the cells' leakage
   * - LVT
     - 8,817
     - 0.074 mW
     - 24%
   * - RVT
     - 40,801
     - 0.071 mW
     - 23%
   * - SLVT
     - 4,370
     - 0.165 mW
     - 53%
   * - all standard cells
     - 53,988
     - 0.310 mW
     - 100%
   * - SRAM macros (typical view, estimate)
     - 12
     - 1.547 mW
     -

An SLVT instance leaks about 38 nW at SS, against 8 nW for LVT and 2 nW for
RVT. The 8.1% SLVT share thus gives half of the standard cells' standby
leakage. At the cap of 28%, with the extra SLVT cells taken from RVT, the cells
would leak about 0.70 mW, more than twice as much. The SRAMs' leakage comes
from their typical view at every corner and is five times that of all the
cells.

IR drop
-------

The static drop is computed by the open tool's grid analysis at TT (0.70 V)
with the workload activity above, each 128x64 macro at 2.5 mW and each 256x64
at 4 mW, the platform's layer resistances (M8 and M9 at the extraction rules'
values), and every M9 strap of the block's supply pins as a source.

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop
     - Mean drop
     - Limit
   * - VDD
     - 15.3 mV (2.18%)
     - 5.2 mV
     - 3%
   * - VSS
     - 16.3 mV (2.33%)
     - 5.5 mV
     - 3%

Sign-off's own analysis gave 2.40% on the design of its run 009. The drop is
highest in the bank channel and in the gaps between the profile-store banks,
where the macro currents join those of the densest logic.

Pictures
--------

Each picture is of the design of record built from commit 92afdcd.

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
   to red (15.3 mV). The macros carry no cell pins and show black.

Limits of these figures
-----------------------

- Timing with crosstalk was run at SS and FF in mode ``func`` only. Mode
  ``shift`` and the TT corner were not analysed with it.
- Power rests on RTL activity carried through the logic by the timer, and the
  combinational part is overstated (see Power). Glitches are not counted.
- The SRAM figures (bank paths, macro power and leakage) rest on typical-only
  views and are estimates.
- Global-route usage comes from the open router on the final placement, not
  from the routes of the flow's own global-route stage.
