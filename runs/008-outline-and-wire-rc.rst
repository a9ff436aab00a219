008: outline from the routed growth, fitted wire RC
===================================================

The RTL of commit 0f9eaec (corner-turn read lanes sized by the number of
units, ``pc_axis_tlast`` cleared by the core reset) was synthesized to 48,296
cells and taken to GDS three times. Each pass changed one thing.

Outline
-------

The routed design of run 007 used 49.3% of the core less the keep-out, against
the 53% of the specification. The outline had been sized for 16% growth in the
clock tree, hold buffers and repair. The routed cells of run 005 (9,212 um2
without taps, as sign-off counts them) came to 4.8% over the synthesized cells
with the scan factor and the SRAM hold buffers, so the growth is now 5%. The die shrank from 221.94 x 147.96 um to
216.00 x 143.64 um, and the routed design uses 52.2%.

At RTL freeze this outline was fixed in ``flow/config.mk`` (``BFR_DIE_WIDTH``,
``BFR_DIE_HEIGHT``), so a later netlist no longer moves it. The floorplan
script still prints its estimate beside the fixed outline. A floorplan made
afresh from the frozen RTL with the fixed settings gave the same die, core and
macro positions as this run.

Wire RC
-------

Before it was adopted, the per-layer RC fitted to extraction of run 005
(``flow/layer_rc.tcl``) was compared with the platform's on the first pass.
Both estimated the global-routed database and were compared with OpenRCX
extraction of the routed one:

.. list-table::
   :header-rows: 1

   * - Figure
     - Platform RC
     - Fitted RC
   * - nets over 20 um with capacitance within 10%
     - 45.9% of 4,505
     - 53.3% of 4,505
   * - median capacitance error
     - +9.7%
     - -7.9%
   * - slack difference, estimate less extraction, worst 500 endpoints
     - -23.3 to +5.9 ps
     - -6.9 to +11.8 ps

The fitted RC is closer, so the flow reads it at every stage
(``LAYER_PARASITICS_FILE``). The platform sets ``SET_RC_TCL`` after the
design's configuration and this version of the flow never reads it, so that
variable could not serve. Capacitance still misses the 95% target, and the
fitted estimate is slightly optimistic: with the same repair the second pass
kept only 3.7 ps of setup slack. Setup repair now aims 20 ps above zero, which
gave the third pass 22.6 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 1, platform RC
     - Pass 2, fitted RC
     - Pass 3, 20 ps setup margin
   * - routed setup at SS, hold at SS and FF
     - +15.4, +7.6, +6.6 ps
     - +3.7, +28.3, +9.4 ps
     - +22.6, +29.6, +9.5 ps
   * - global route overflow, router markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - cell area after global route (with macros)
     - 15,046 um2
     - 14,996 um2
     - 14,997 um2

Stage margins of pass 3, worst 500 endpoints (``make margins-cts margins-route``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin
     - Worst loss
     - Median loss
   * - placement to clock tree
     - 60 ps
     - 40.4 ps
     - -1.4 ps
   * - clock tree to global route
     - 35 ps
     - 45.0 ps
     - 1.8 ps
   * - global route to routed design
     - 30 ps
     - 11.2 ps
     - 0.2 ps

The clock tree margin is exceeded at one endpoint,
``u_phase_align.second_low_3[12]$_DFF_P_/D``, which went from 75.8 ps to
30.7 ps. Its path was not lengthened by wires. The repair at global route
gives back slack above its 20 ps target for area and leakage, and this
endpoint was among those it downsized. The median shows no loss.
