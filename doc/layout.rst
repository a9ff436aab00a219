Layout
======

The block is laid out flat on ASAP7 by the stock flow with the project's
settings (``flow/config.mk``) and hook scripts (``flow/*.tcl``). The die is
216.00 x 143.64 um with a core margin of 2.16 um, fixed at RTL freeze, and
holds the twelve SRAM macros, the keep-out and 54,303 standard cells besides
taps and fill. Signals and clocks route on M2 to M7. The floorplan, pins and
power grid are those of the Floorplan section of the specification.

.. figure:: images/final.png

   Routed layout, supply straps and fill cells hidden.

Flow
----

``make route`` takes the synthesized netlist through every stage to the
routed and filled database, and ``make finish final`` writes the final
database, GDS, netlist and SPEF. Each stage saves its database, so a change is
run again from the first stage that it touches.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work of the project's own
   * - floorplan
     - ``die_area.tcl``, ``floorplan.tcl``, ``macros.tcl``, ``pins.tcl``, ``pdn.tcl``
     - outline, keep-out, macros and pins by query, power grid, scan flip-flops
   * - first global placement
     - ``scan_stitch.tcl``
     - eight scan chains stitched by location
   * - placement
     - stock
     - timing-driven global placement, repair, detailed placement
   * - clock tree
     - ``pre_cts.tcl``, ``post_cts.tcl``
     - SRAM clock pins off the tree and back on buffers of their own, constraints read again, repair
   * - global route
     - stock
     - repair on global-route parasitics
   * - detailed route
     - stock
     - routing on M2 to M7
   * - last repair and fill
     - ``eco.tcl``
     - timing on extracted wires at both corners, repair of what still fails
   * - final
     - ``final_report.tcl``
     - M8 and M9 resistance for the drop analysis, extraction, GDS merge

Every stage estimates wires with the per-layer RC in ``flow/layer_rc.tcl``,
which is fitted to OpenRCX extraction of the routed block. Against
extraction, the estimate after global route is within -7 to +12 ps on the
worst 500 endpoints (-23 to +6 ps with the platform's RC). Because the fitted
estimate sits slightly on the optimistic side, setup repair aims 20 ps above
zero (``SETUP_SLACK_MARGIN``). Hold repair keeps 10 ps above the 8 ps hold
uncertainty at both corners.

Scan chains
-----------

Every flip-flop is a scan flip-flop (SDFH), swapped in after the floorplan.
After the first global placement the flip-flops are stitched into eight
chains, ``scan_in[i]`` to ``scan_out[i]``. A chain never mixes clocks.
reg_clk and every gated branch belong to core_clk. Within a clock, the
flip-flops are cut into columns by x, and each chain runs up the west half of
its column and back down the east half, so that both of its ends lie near the
south edge with the scan pins. The first stage of each synchronizer is
followed directly by its own second stage, so its output feeds no other
flip-flop and never ends a chain. Links between gated branches are repaired
for hold in the flow, whose constraints leave ``scan_en`` and ``test_mode``
free.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Polarity
   * - 0 to 6
     - core_clk
     - 1,708 to 1,716 (11,974 in all)
     - true
   * - 7
     - mac_clk
     - 1,196
     - true

The SDFH cell has only an inverting output, so every stage inverts. A chain
of even length gives back at ``scan_out`` the values shifted in, and one of
odd length their complement. The constraints time the ports of chains 0 to 6
against core_clk and those of chain 7 against mac_clk, so the split by clock
is fixed in ``scan_stitch.tcl``.

The stitched order is written to ``scan_chains.tsv`` (chain, position from
``scan_in``, instance, clock) and the chain figures to
``scan_chain_summary.tsv``. ``make check-scan`` traces every chain back from
its scan output through the netlist and holds it to both files.

Clock tree
----------

Both trees are built by the stock tree builder from the clock ports on the
south edge. core_clk drives 11,837 registers, the reg_clk gate with its 137
registers, 146 functional clock gates (the 128 working-store word gates among
them) and the twelve SRAMs. mac_clk drives 1,196 registers and the 16 FIFO
entry gates.

Insertion delay and skew are planned as follows.

- The tree is estimated with the M5 wire RC, since its trunks route on the
  upper layers. The platform's clock estimate is that of the thin layers and
  overstates the insertion delay.
- Insertion delay at the registers stays near 240 ps at SS. The ports'
  budgets count from the mean arrival, so the constraints are read again after
  the tree and the port delays follow it.
- Registers on port paths lie within 30 ps of their clock's mean arrival at
  every corner. Registers of one clock lie within 40 ps of each other at SS,
  which the 27 ps setup uncertainty and the hold repair cover.
- Clock gates are reached about 70 ps ahead of the registers, which leaves
  their enable paths that much less time and needs no balancing.
- The SRAMs are taken off the tree before it is built. Otherwise the tree
  builder gives them a macro tree of their own, clocked well ahead of the read
  registers beside them. After the tree each SRAM gets a buffer of its own
  beside its clock pin, fed from the net that feeds its nearest leaf buffer, so
  that it is clocked with the registers around it without loading their leaf.
- Clock pin slew stays under 60 ps at TT.

Measured on the routed design (``checks/clock_report.tcl``, extracted wires):

.. list-table::
   :header-rows: 1

   * - Pins
     - SS: min, mean, max
     - TT: min, mean, max
     - FF: min, mean, max
     - Worst slew, TT
   * - core_clk registers
     - 228, 235, 247 ps
     - 169, 176, 184 ps
     - 135, 142, 150 ps
     - 36 ps
   * - reg_clk registers
     - 233, 236, 237 ps
     - 172, 174, 175 ps
     - 137, 139, 140 ps
     - 34 ps
   * - SRAM clock pins
     - 240, 249, 260 ps
     - 179, 185, 192 ps
     - 144, 149, 154 ps
     - 36 ps
   * - core_clk clock gates, the reg_clk gate included
     - 130, 163, 175 ps
     - 99, 123, 133 ps
     - 82, 102, 110 ps
     - 51 ps
   * - mac_clk registers
     - 199, 202, 205 ps
     - 149, 151, 153 ps
     - 120, 122, 124 ps
     - 20 ps
   * - mac_clk clock gates
     - 109, 113, 113 ps
     - 83, 87, 88 ps
     - 69, 72, 73 ps
     - 13 ps

Routing and the last repair
---------------------------

Global routing must end without overflow before detailed routing starts. The
corner-turn banks of a column stand one macro step (2.16 um) apart, because
abutted banks left the router no room beside the top pin of the lower bank.

After detailed routing, ``flow/eco.tcl`` extracts the routed wires, reads
them at both corners and times setup at SS and hold at SS and FF. When all
three are met it changes nothing. Otherwise it repairs setup and then hold on
the routed database, reroutes only the nets whose pins changed or moved, and
times the result again. Fill cells are placed after it.

Outputs
-------

``make final`` copies the results into ``build/bfr/final``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bfr_top.def``, ``bfr_top.odb``
     - routed and filled design
   * - ``bfr_top.gds``
     - GDS, cells and macros merged by KLayout
   * - ``bfr_top.v``
     - final netlist, without physical cells
   * - ``bfr_top.spef``
     - OpenRCX extraction
   * - ``scan_chains.tsv``, ``scan_chain_summary.tsv``
     - scan chain order and figures

The GDS keeps the platform's pin and label data types, which the ASAP7
sign-off reads as they are. The fakeram macros have no layout, so their cells
are empty in the GDS.

Release 1.4
-----------

Release 1.4 lays out the same synthesized netlist twice with this flow:
``bfr`` in the outline above, and ``bfr-tri``, 159.30 um square at 65%
utilization, with its own flow settings (``flow/config_tri.mk``) and
macro placement (``flow/macros_tri.tcl``). Its floorplan is that of the
specification, section Floorplan of bfr-tri, and every stage after the
floorplan runs with the same hooks and settings as ``bfr``, except that it
has no spare groups by the register block. The figures in
this document are those of release 1.0. In run 027, ``bfr`` has 55,548
standard cells and ``bfr-tri`` 55,839 (fill, decap and taps left out), each
with eight chains of 1,709 to 1,719 flip-flops on core_clk and 1,196 on
mac_clk, and the clock arrivals of both are in their timing models.
