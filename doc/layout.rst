Layout
======

The block is laid out flat on ASAP7 by the stock flow with the project's
settings (``flow/config.mk``, with ``flow/config_tri.mk`` and
``flow/config_fast.mk`` for the other levels) and hook scripts
(``flow/*.tcl``). One RTL gives three layouts. ``bfr`` and ``bfr-fast`` share
the outline, pins and floorplan of the specification's Floorplan section,
``bfr-tri`` has the square floorplan of its section Floorplan of bfr-tri, and
each holds the twelve SRAM macros and the 30 x 30 um keep-out. Signals and
clocks route on M2 to M7.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Layout of record
     - ``bfr``
     - ``bfr-fast``
     - ``bfr-tri``
   * - final DEF (SHA-256 prefix), layout run
     - ``b58444e7``, run 038
     - ``c89d3165``, run 041
     - ``5643ac50``, run 038
   * - core clock
     - 892.857 ps
     - 781.25 ps
     - 892.857 ps
   * - die, core inset
     - 216.00 x 143.64 um, 2.16 um
     - 216.00 x 143.64 um, 2.16 um
     - 159.30 x 159.30 um, 2.16 um
   * - standard cells, fill, decap and taps left out
     - 55,217
     - 57,112
     - 55,539
   * - SLVT share
     - 6.7%
     - 11.3%
     - 6.9%
   * - utilization by the project's measure
     - 53.02%
     - 53.73%
     - 65.44%

The figures and pictures are from run 038, which laid out ``bfr`` and
``bfr-tri`` of release 1.6, and, for ``bfr-fast``, from run 041, which laid
out its layout of release 1.7 (``make picture-final`` at each level).

.. figure:: images/final.png

   Routed ``bfr`` of release 1.6, supply straps and fill cells hidden
   (run 038).

.. figure:: images/fast_final.png

   Routed ``bfr-fast`` of release 1.7 (run 041).

.. figure:: images/tri_final.png

   Routed ``bfr-tri`` of release 1.6 (run 038).

Flow
----

``make route`` takes the synthesized netlist through every stage to the
routed and filled database, and ``make finish final`` writes the final
database, GDS, netlist and SPEF. Each stage saves its database, so a change is
run again from the first stage that it touches. The stages and hooks are the
same at every level; the levels differ only where the table below says.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work of the project's own
   * - floorplan
     - ``die_area.tcl``, ``floorplan.tcl``, ``macros.tcl`` (``macros_tri.tcl``
       for ``bfr-tri``), ``pins.tcl``, ``pdn.tcl``
     - outline, keep-out, macros and pins by query, power grid, scan flip-flops
   * - first global placement
     - ``scan_stitch.tcl``
     - eight scan chains stitched by location
   * - placement
     - ``spares.tcl``, then stock
     - timing-driven global placement, repair, spare cells, detailed placement
   * - clock tree
     - ``pre_cts.tcl``, ``post_cts.tcl``
     - SRAM clock gates off the tree and hung early on a trunk net,
       constraints read again, repair, leakage recovery
   * - global route
     - ``global_route.tcl``
     - repair on global-route parasitics, threshold voltages kept
   * - detailed route
     - stock
     - routing on M2 to M7
   * - last repair and fill
     - ``eco.tcl``
     - timing on extracted wires at both corners, repair of what still fails,
       and for ``bfr-fast`` a second leakage recovery
   * - final
     - ``final_report.tcl``
     - M8 and M9 resistance for the drop analysis, extraction, GDS merge

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Where the levels differ
     - ``bfr``
     - ``bfr-fast``
     - ``bfr-tri``
   * - constraints
     - ``constraints/bfr_flow.sdc``
     - ``constraints/bfr_fast_flow.sdc``
     - ``constraints/bfr_flow.sdc``
   * - synthesis
     - shared with ``bfr-tri``
     - its own, at 781.25 ps
     - shared with ``bfr``
   * - macro placement
     - ``macros.tcl``
     - ``macros.tcl``
     - ``macros_tri.tcl``
   * - wire RC of every stage
     - ``flow/layer_rc.tcl``
     - ``flow/layer_rc.tcl``
     - ``flow/layer_rc_tri.tcl``
   * - spare groups by the register block
     - yes
     - yes
     - none
   * - leakage recovery on the routed design
     - none
     - keeps 10 ps, at most 10 ps lost an endpoint
     - none
   * - stage margins (synthesis, placement, tree, global route)
     - 55, 60, 35, 25 ps
     - 5, 15, 35, 25 ps
     - 55, 60, 35, 25 ps
   * - layout threads
     - 8
     - 5
     - 6

Every stage estimates wires with the level's per-layer RC, fitted to OpenRCX
extraction of the routed block. Against extraction, the estimate after global
route keeps the worst 500 endpoint slacks within -11.7 to +11.3 ps for
``bfr``, -4.5 to +23.9 ps for ``bfr-fast`` and -6.8 to +6.0 ps for ``bfr-tri``
(runs 038 and 041). ``bfr-fast``'s upper figure includes up to 15 ps that its
routed leakage recovery takes after global route. Because the fitted estimate sits slightly on the optimistic side,
setup repair aims 20 ps above zero (``SETUP_SLACK_MARGIN``). Hold repair keeps
5 ps above the 8 ps hold uncertainty at both corners (``HOLD_SLACK_MARGIN``).
The settings and their reasons are in the flow manual.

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

   * - Chain (clock)
     - ``bfr``
     - ``bfr-fast``
     - ``bfr-tri``
   * - 0 (core_clk)
     - 1,716, true
     - 1,716, true
     - 1,716, true
   * - 1 (core_clk)
     - 1,723, inverted
     - 1,723, inverted
     - 1,716, true
   * - 2 (core_clk)
     - 1,716, true
     - 1,716, true
     - 1,716, true
   * - 3 (core_clk)
     - 1,716, true
     - 1,716, true
     - 1,716, true
   * - 4 (core_clk)
     - 1,716, true
     - 1,716, true
     - 1,716, true
   * - 5 (core_clk)
     - 1,716, true
     - 1,716, true
     - 1,722, true
   * - 6 (core_clk)
     - 1,710, true
     - 1,710, true
     - 1,711, inverted
   * - 7 (mac_clk)
     - 1,196, true
     - 1,196, true
     - 1,196, true
   * - spare flip-flops on no chain
     - 61
     - 61
     - 48

Every level has 13,209 scan flip-flops, 12,013 of them on core_clk, and every
one lies on a chain (``make scan-shift``, ``scan_shift.txt`` of each level,
written on the final DEFs of runs 038 and 041). The SDFH cell has only an inverting
output, so every stage inverts. A chain of even length gives back at
``scan_out`` the values shifted in ("true"), and one of odd length their
complement ("inverted"). The constraints time the ports of chains 0 to 6
against core_clk and those of chain 7 against mac_clk, so the split by clock
is fixed in ``scan_stitch.tcl``. The spare flip-flops have their clock and
data tied low and are left out by name.

The stitched order is written to ``scan_chains.tsv`` (chain, position from
``scan_in``, instance, clock) and the chain figures to
``scan_chain_summary.tsv``. ``make check-scan`` traces every chain back from
its scan output through the netlist and holds it to both files, and
``make scan-shift`` shifts through every chain of the routed netlist at
100 MHz and compares the last 256 outputs.

Clock tree
----------

Both trees are built by the stock tree builder from the clock ports on the
south edge. core_clk drives the core registers, the reg_clk gate with its
registers, the functional clock gates (the 128 working-store word gates among
them) and the twelve SRAM clock gates with the read-data gates behind them.
mac_clk drives 1,196 registers and the 16 FIFO entry gates. At every level the
crosstalk analysis finds 13,209 register, 12 macro and 187 clock gate pins,
each of them clocked, with the unused spare flip-flops counted apart.

Insertion delay and skew are planned as follows.

- The tree is estimated with the M5 wire RC, since its trunks route on the
  upper layers. The platform's clock estimate is that of the thin layers and
  overstates the insertion delay.
- The ports' budgets count from the mean arrival at the registers, so the
  constraints are read again after the tree and the port delays follow it.
- Registers of one clock lie close enough to each other at SS that the 27 ps
  setup uncertainty and the hold repair cover their skew.
- Clock gates are reached ahead of the registers, which leaves their enable
  paths that much less time and needs no balancing.
- Each SRAM's clock gate is taken off the tree before it is built, and after
  the tree it is hung by a buffer of its own on a trunk net, so that the
  macro pin leads its input registers by at least 30 ps at FF on the routed
  design. The macro inputs then need few hold buffers.
- The buffers are placed one after another, each along its own line, and a
  later buffer's move loads the net that an earlier one hangs on. While a
  macro is short of its lead, every buffer therefore goes through its line
  again with the others in place, up to three times. ``bfr-tri`` needed two
  such passes (run 038), and ``bfr`` and ``bfr-fast`` none (runs 038 and
  041).
- Clock pin slew stays under 60 ps at TT.

Measured on the routed design (``make clock-report``, extracted wires, run
038, ``bfr-fast`` run 041; the earliest input register of each macro against
its clock pin):

.. list-table::
   :header-rows: 1

   * - Macro clock lead over its input registers
     - ``bfr``
     - ``bfr-fast``
     - ``bfr-tri``
   * - FF, least and largest of the twelve macros
     - 41.4 to 66.8 ps
     - 44.3 to 67.9 ps
     - 36.0 to 68.0 ps
   * - SS, least and largest
     - 62.1 to 87.0 ps
     - 59.3 to 89.4 ps
     - 53.0 to 86.1 ps
   * - hold buffers on SRAM inputs
     - 1
     - 1
     - 53

The least lead at FF is that of corner-turn bank 0 in ``bfr`` and
``bfr-fast`` and of bank 4 in ``bfr-tri``. The mean clock arrival at the
registers of each level is tabulated in the integration notes, section Clock
arrival and port timing. The spread of the register clock arrivals was not
measured on these layouts.

Routing and the last repair
---------------------------

Global routing is followed by detailed routing on M2 to M7. Global routing
ends with no overflow at every level, after extra passes that clear the few
edges left short by its main passes, and detailed routing ends with no
violation. ``make route-counts`` reads both counts from the level's own
layout logs:

.. list-table::
   :header-rows: 1

   * - Route counts (run 038, ``bfr-fast`` run 041)
     - ``bfr``
     - ``bfr-fast``
     - ``bfr-tri``
   * - global-route overflow after the main passes
     - 12 tracks on 12 edges
     - 17 tracks on 16 edges
     - 20 tracks on 20 edges
   * - global-route overflow, final
     - 0
     - 0
     - 0
   * - detailed-route violations, final
     - 0
     - 0
     - 0
   * - wires changed by the last repair
     - none
     - none
     - none

The corner-turn banks of a column are spaced to leave the router room beside
each bank's top pin (flow manual, section Floorplan).

After detailed routing, ``flow/eco.tcl`` extracts the routed wires, reads
them at both corners and times setup at SS and hold at SS and FF. When all
three are met it changes nothing. Otherwise it repairs setup and then hold on
the routed database, reroutes only the nets whose pins changed or moved, and
times the result again. For ``bfr-fast`` it then moves cells with slack to
spare to slower threshold voltages on the extracted design, keeping 5 ps at
every endpoint and taking at most 15 ps from any endpoint under 200 ps
(4,635 cells moved and 1,221 taken back, SLVT cells from 8,430 to 6,430,
run 041). A swap keeps the footprint, so no wire moves. Fill cells are placed
after it.

.. list-table::
   :header-rows: 1

   * - Routed design (run 038, ``bfr-fast`` run 041)
     - ``bfr``
     - ``bfr-fast``
     - ``bfr-tri``
   * - wire length
     - 325,839 um
     - 336,119 um
     - 352,372 um
   * - worst setup and hold, sign-off (every mode and corner)
     - +82.4 ps, +11.4 ps
     - +58.9 ps, +9.1 ps
     - +65.8 ps, +10.3 ps
   * - hold buffers (limit 2,000)
     - 976
     - 1,153
     - 1,136

Outputs
-------

``make final`` copies the results into the level's ``final`` folder
(``build/bfr/final``, ``build/bfr-fast/final``, ``build/bfr-tri/final``).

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
   * - ``bfr_top.sdc``
     - the flow's constraints as the final stage wrote them
   * - ``scan_chains.tsv``, ``scan_chain_summary.tsv``
     - scan chain order and figures

The GDS keeps the platform's pin and label data types, which the ASAP7
sign-off reads as they are. The fakeram macros have no layout, so their cells
are empty in the GDS. Each level's base layers are also kept as a committed
digest, which every ``make signoff`` checks (flow manual, section Base-layer
digests).
