Courante-BFR resampler: integration notes
=========================================

The resampler is a hard block of 216.00 x 143.64 um on ASAP7, laid out flat
with twelve SRAM macros. One instance serves each radio, so the tri-band chip
holds three. From release 1.4 the tri-band chip takes the derivative
``bfr-tri``, the same design in a square of 159.30 um (section Release 1.4). Its signal pins lie on M4 (west and east edges) and M5 (south
edge), its supply pins are straps on M9, and a 30 x 30 um area at its
northeast corner is left free for the process and thermal monitor. Inside the
block, signals and clocks route on M2 to M7, and M5 to M9 carry its power
grid. The ports and the behaviour seen at them are given in the interface
document. These notes give what the SoC top must do around the block.

Views
-----

``make views`` builds the hand-off views from the routed database that
``make final`` leaves in ``build/bfr/final``.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - View
     - What it is
     - Made from
   * - GDS
     - the block's layout with its standard cells. The fakeram macros have no
       layout in the kit, so their cells are empty
     - KLayout's merge in the flow
   * - LEF abstract
     - outline, signal pins on M4 and M5, supply pins on M9, obstructions, and
       the keep-out open on M1 to M4
     - the routed database
   * - Liberty timing models at SS, TT and FF
     - port timing against the block's clock pins, with the clock insertion
       delay that the top balances
     - the routed database and its extracted wires, a model per corner
   * - netlist
     - the routed netlist without physical cells
     - the final stage of the flow
   * - SPEF
     - the routed wires' parasitics
     - OpenRCX with the kit's single rule set
   * - SDC
     - the block's constraints by mode (``func``, ``shift``)
     - ``constraints/``
   * - scan chain file
     - each chain's order from ``scan_in`` (chain, position, instance, clock),
       its length and its polarity
     - the scan stitching step of the flow
   * - power and drop summary
     - the block's power, supply current and static drop on each rail
     - the power and drop analysis of the routed design

A timing model written with several corners loaded carries the slow corner's
clock-to-output in every corner, and one written with the constraints'
driving cell on the clock port counts that driver into every arc. Either
hides hold misses at the top, so the top should compare a model's FF
clock-to-output and clock pin latency with the figures below before it relies
on it.

Clocks and the register port
----------------------------

``core_clk`` (1.12 GHz) and ``mac_clk`` (640 MHz) are independent inputs.
reg_clk is made inside the block by a clock gate on core_clk, whose enable is a
core_clk register that samples ``reg_clk_en``. If ``reg_clk_en`` is sampled high
at core_clk edge k, reg_clk rises at core_clk edge k + 1 (interface, section
Clocks). The gate passes one high phase of core_clk every other cycle, so
reg_clk is high for 446.4 ps and low for 1,339.3 ps, and the constraints give
it as edges 1, 2 and 5 of core_clk.

.. list-table::
   :header-rows: 1

   * - core_clk rising edge
     - k
     - k + 1
     - k + 2
     - k + 3
   * - ``reg_clk_en`` sampled
     - 1
     - 0
     - 1
     - 0
   * - reg_clk
     - low
     - rises, high for half a core period
     - low
     - rises

The top must do three things:

- Drive ``reg_clk_en`` from a core_clk register, high in alternate cycles at
  all times, including every reset.
- Clock the register master on exactly the core_clk edges at which reg_clk
  rises, with the same waveform (edges 1, 2 and 5 of core_clk in the top's
  constraints). A master clocked on the edge at which ``reg_clk_en`` is
  sampled high runs on the opposite phase and loses transfers.
- Keep core_clk running while any domain is out of reset, and during
  ``mac_rst_n``, whose handshake runs on core_clk.

Clock arrival and port timing
-----------------------------

Every port delay of the block counts from the mean arrival of its clock at the
block's registers. For an input, data that the top launches on an edge
arriving at the same time as that mean must reach the pin within the budget,
and must not change at the pin before that edge, since the minimum delays are
0. For an output, the top has the budget from the pin to its capturing
register, clocked at the same time. The top therefore balances its tree so
that its registers on these paths see their clock when the block's registers
do. Sign-off holds the registers on port paths within 30 ps of their clock's
mean arrival at every corner. It measured a port skew of 5.4 ps in run 009 and
0.68 ps on reg_clk in run 012. Its ``clocks`` check was not run on run 013, so
the port skew of the design of record is not measured.

The table gives the mean arrival at the registers, midway between the mean
early and the mean late arrival, from the clock pin at zero input slew and
without a port driver. The figures are those of the timing models of run 013
(commit fb8d3f6), which carry them as the clock tree paths of each clock pin.
The top's own driver adds its delay to them.

.. list-table::
   :header-rows: 1

   * - Clock (run 013)
     - Registers
     - SS
     - TT
     - FF
   * - core_clk
     - 11,986
     - 200.1 ps
     - 150.3 ps
     - 122.9 ps
   * - reg_clk (from the core_clk pin)
     - 137
     - 195.6 ps
     - 145.8 ps
     - 117.8 ps
   * - mac_clk
     - 1,196
     - 179.1 ps
     - 133.3 ps
     - 107.3 ps

The early and late arrivals of each clock are given in the views document.
Each SRAM hangs on its own buffer beside the register leaves. The arrival at
the SRAM clock pins was not measured on run 013.

Resets
------

The three resets are synchronous and active low, each an input of its own
clock domain, timed at half a period against that clock. The top drives each
from a register of that domain, such as the output of its reset synchronizer.
At power-up all three are asserted together, with both clocks running and
``reg_clk_en`` toggling, for at least the minimum lengths of the interface
document (section Resets). Each AXI partner takes the reset of its domain as
ARESETn, so that its VALID outputs are low while the block's side is in
reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Shared as ARESETn with
     - Port budget
   * - ``core_rst_n``
     - core_clk
     - the precoder
     - 446.4 ps
   * - ``reg_rst_n``
     - reg_clk
     - the register master
     - 892.9 ps
   * - ``mac_rst_n``
     - mac_clk
     - the MAC
     - 781.25 ps

Crossings
---------

The only asynchronous crossing is the feedback FIFO inside the block, between
mac_clk and core_clk, with Gray pointers and its reset handshake through
two-stage synchronizers, each path bounded at 890 ps. The top adds none. The
MAC stream ports belong to mac_clk and every other functional port to core_clk
or reg_clk, so the top must drive and capture each port in its own clock
domain, and constrain mac_clk as asynchronous to core_clk.

Pins and budgets by edge
------------------------

Positions below are pin centres in the abstract of the design of record of
release 1.0 (run 013, commit fb8d3f6), in um along the edge from the block's
southwest corner. Release 1.1 kept every pin, and from release 1.2
``flow/pins.tcl`` places each pin at its place in release 1.1, so the
positions hold for every later release. The LEF abstract is the reference for
the exact places. Each pin is 0.024 um wide and 0.084 um deep, on a track of its layer. Budgets are
the time outside the block, maximum delay, with a minimum of 0. Every port is
characterized with a BUFx4_ASAP7_75t_R driver and a 5 fF load.

West edge (x = 0), M4, the whole edge allowed:

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Budget
     - Position (y)
   * - ``fb_axis_tvalid``
     - in
     - mac_clk
     - 700 ps
     - 105.900
   * - ``fb_axis_tready``
     - out
     - mac_clk
     - 700 ps
     - 106.956
   * - ``fb_axis_tdata[63:0]``
     - in
     - mac_clk
     - 700 ps
     - 109.164 to 139.020
   * - ``fb_axis_tlast``
     - in
     - mac_clk
     - 700 ps
     - 112.332
   * - ``fb_axis_tkeep[7:0]``
     - in
     - mac_clk
     - 700 ps
     - 130.764 to 138.828

East edge (x = 216.00), M4, from 0 to 111.64 um, below the keep-out:

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Budget
     - Position (y)
   * - ``pc_axis_tdata[63:0]``
     - out
     - core_clk
     - 360 ps
     - 2.220 to 84.204
   * - ``pc_axis_tuser[15:0]``
     - out
     - core_clk
     - 360 ps
     - 2.508 to 87.948
   * - ``pc_axis_tready``
     - in
     - core_clk
     - 360 ps
     - 85.548
   * - ``pc_axis_tvalid``
     - out
     - core_clk
     - 360 ps
     - 85.836
   * - ``pc_axis_tlast``
     - out
     - core_clk
     - 360 ps
     - 85.740

South edge (y = 0), M5, from 0 to 114.64 um, west of the profile store:

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Budget
     - Position (x)
   * - ``axil_awaddr[7:0]``, ``axil_araddr[7:0]``
     - in
     - reg_clk
     - 890 ps
     - 0.780 to 106.380
   * - ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``
     - in
     - reg_clk
     - 890 ps
     - 1.164 to 104.652
   * - ``axil_awvalid``, ``axil_wvalid``, ``axil_bready``, ``axil_arvalid``, ``axil_rready``
     - in
     - reg_clk
     - 890 ps
     - 102.156 to 107.244
   * - ``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_bresp[1:0]``, ``axil_arready``, ``axil_rvalid``
     - out
     - reg_clk
     - 890 ps
     - 102.252 to 107.340
   * - ``axil_rdata[31:0]``, ``axil_rresp[1:0]``
     - out
     - reg_clk
     - 890 ps
     - 106.764 to 114.348
   * - ``irq``
     - out
     - reg_clk
     - 892.9 ps
     - 105.324
   * - ``core_clk``
     - in
     - clock
     -
     - 87.372
   * - ``mac_clk``
     - in
     - clock
     -
     - 73.068
   * - ``reg_clk_en``, ``core_rst_n``
     - in
     - core_clk
     - 446.4 ps
     - 101.004, 84.684
   * - ``reg_rst_n``
     - in
     - reg_clk
     - 892.9 ps
     - 100.620
   * - ``mac_rst_n``
     - in
     - mac_clk
     - 781.25 ps
     - 72.300
   * - ``test_mode``, ``scan_en``
     - in
     - core_clk and mac_clk
     - 3 ns in shift
     - 113.196, 107.628
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - in, out
     - core_clk
     - 3 ns in shift
     - 14.892 to 114.636
   * - ``scan_in[7]``, ``scan_out[7]``
     - in, out
     - mac_clk
     - 3 ns in shift
     - 41.100, 72.492

In functional mode ``test_mode`` and ``scan_en`` are held at 0, and the scan
ports carry a budget of half a period of their chain's clock.

Supply
------

VDD and VSS are pins on M9, ten vertical straps each, 1.6 um wide, at a pitch
of 21.6 um, running from y = 2.15 to 141.49 um. The VDD straps are centred at
x = 16.16 + 21.6 n um and the VSS straps at x = 12.96 + 21.6 n um, for n = 0
to 9. The top joins every strap along its length, from the pad layer above or
with its own straps, because the block's drop is measured with each rail fed
over all of its M9 straps.

The power summary of the views gives the block's power and supply current
from sign-off's power and ir checks on run 013: the typical corner (0.70 V),
mode ``func``, the testbench's workload run simulated on the final netlist,
and the SRAMs at their Liberty power and the specification's 2.5 mW (128x64)
and 4 mW (256x64) each. The SRAM figures make the totals estimates.

.. list-table::
   :header-rows: 1

   * - Figure (run 013, TT)
     - VDD
     - VSS
   * - current
     - 135.50 mA
     - 135.50 mA
   * - current of one M9 strap
     - 6.45 to 18.86 mA
     - 7.18 to 19.10 mA
   * - worst static drop
     - 2.29%
     - 2.40%

The block draws 94.85 mW in all, of which 73.71 mW are the macros, 4.45 mW the
clock tree and 1.64 mW leakage. The current of a strap is that of the M8 to M9
vias under it. The specification holds the block's own static drop to 3% of
the supply on each rail. The drops of the levels add, so the top's share of
the chip's IR budget is that budget less the block's 3%, measured from the
top's supply sources to the block's M9 straps. The chip's budget is not part
of this block's specification.

Sign-off measures power at TT only. The project's own analysis of run 013,
with the RTL's activity carried through the logic by the timer, gives
66.99 mW at SS, 72.22 mW at TT and 82.85 mW at FF, with the SRAMs at their
Liberty power alone (37.71 mW) and the logic overstated. These are analysis
figures, not sign-off's, and are given for the spread between corners. Its
static drop at TT is 2.22% on VDD and 2.33% on VSS. The drop at SS and FF was
not analysed.

Keep-out and monitor
--------------------

The keep-out spans x = 186.00 to 216.00 um and y = 113.64 to 143.64 um of the
block. It holds no standard cell, row, tap or rail, and no wire of the block
on M1 to M4. The block's VDD and VSS mesh crosses it on M5 to M9, and the router
may use M5 to M7 over it. In run 013 four signal nets of butterfly unit 1 run
on M5 and M6 inside it. The
monitor is an instance of the top, placed inside the keep-out, and must use
M1 to M4 only. Its supply and its signals must reach it on M1 to M4 through
the keep-out's north and east sides, which are the block's outer edges. The
rest of the block is the block's own on every layer, and the block offers no
pin in the keep-out, so the M5 to M9 straps above the monitor cannot feed it.
The top must leave a routing channel along those two edges.

Orientations
------------

The rows are horizontal, and ASAP7 alternates layer directions, so a copy may
only be mirrored, never turned by 90 degrees. A turned copy would put its M4
pins on horizontal edges and its M9 straps across the top's M9 direction. The
keep-out and the monitor turn with the copy.

.. list-table::
   :header-rows: 1

   * - Orientation
     - MAC stream
     - Precoder stream
     - Register port, clocks, test
     - Keep-out
     - Origin on the top's tracks
   * - R0
     - west
     - east
     - south
     - northeast
     - x and y on multiples of 0.048 um
   * - MY
     - east
     - west
     - south
     - northwest
     - x on 0.024 um plus a multiple of 0.048 um, y on a multiple of 0.048 um
   * - MX
     - west
     - east
     - north
     - southeast
     - x and y on multiples of 0.048 um
   * - R180
     - east
     - west
     - north
     - southwest
     - x on 0.024 um plus a multiple of 0.048 um, y on a multiple of 0.048 um

The pins lie on the block's M4 and M5 tracks, 0.012 um plus a multiple of
0.048 um from its origin. The width, 216.00 um, is a whole number of track
pitches (4,500), so a copy mirrored about the y axis has its south pins half a
pitch (0.024 um) off the tracks unless its origin moves by that much. The
height, 143.64 um, is an odd number of half pitches, which keeps the M4 pins
of a copy mirrored about the x axis on track.

The three copies may take any of these, as long as each precoder stream faces
its adjacent precoder (360 ps), each MAC stream has its 700 ps path to the MAC,
and each keep-out keeps a free edge of the top for the monitor's wiring.

Test
----

Every flip-flop is a scan flip-flop on one of eight chains, ``scan_in[i]`` to
``scan_out[i]``. A chain never mixes clocks, so no lockup latch is needed.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length
     - Polarity at ``scan_out``
   * - 0, 2, 3, 4, 5
     - core_clk
     - 1,710
     - true
   * - 1
     - core_clk
     - 1,716
     - true
   * - 6
     - core_clk
     - 1,708
     - true
   * - 7
     - mac_clk
     - 1,196
     - true

Lengths are those of the design of record of release 1.0 (run 013), 13,170
flip-flops in all, and the scan chain file gives the order. Every chain of
release 1.0 has an even length, so ``scan_out`` returns the values shifted in.
In shift mode ``test_mode`` and ``scan_en`` are 1, core_clk and mac_clk run at
100 MHz, every clock gate is held open, and reg_clk is core_clk passed through
its gate.
Loading the longest chain takes 1,716 shift cycles, 17.2 us. The project's
scan shift simulation passes through every chain of the final netlist of
run 013 (``make check-views-scan``).

Release 1.1
-----------

Release 1.1 is the routed layout of release 1.0 changed by a functional ECO
that adds the report interrupt. Ports, pins, pin order, outline, the placement
of every existing cell and the clock tree are kept. The new logic and three
scan flip-flops are placed in one region beside the register block. The
figures in these notes are those of release 1.0, and those of release 1.1 are
given in the ECO's run record.

For the SoC top the change is as follows.

- No port is added or changed, and every pin keeps its place, so the wiring
  and the budgets of the top stay as they are.
- The LEF abstract is that of release 1.0.
- The GDS, the netlist, the SPEF, the scan chain file and the timing models
  are built again from the ECO's routed database. At release 1.1's commit
  its views were kept in ``views/eco1/``; since ECO 1 was folded into the
  mainline they stand in ``views/`` until release 1.2's views replace them. The top
  must use these timing models, because the ECO's new clock sinks and
  rerouted nets can change the block's clock arrival and port timing. The
  constraints by mode are those of release 1.0, since no port or clock
  changes.
- ID reads version 0x02 in bits 15:8, against 0x01 in release 1.0, so software
  can tell the releases apart.
- CTRL bit 3 (REPORT_IRQ_EN) and IRQ_STATUS bit 2 (REPORT) are new, and
  ``irq`` has REPORT as a third source (interface, section Interrupt).
- Scan chain 2 holds three more flip-flops than in release 1.0 and stays
  shorter than chain 1, so loading the chains takes as long as before. Every
  stage inverts, so the chain's polarity at ``scan_out`` depends on its
  length. The test program must take the order, length and polarity of every
  chain from the scan chain file of release 1.1.

Software that replays a profile on its own command, rather than by
AUTO_REPLAY, can wait for the interrupt instead of polling SLOT_VALID:

1. Set REPORT_IRQ_EN in CTRL, keeping the other bits of CTRL.
2. When ``irq`` rises, read IRQ_STATUS.
3. If REPORT is 1, write 1 to bit 2 of IRQ_STATUS to clear it.
4. Read STATUS. Each slot whose SLOT_VALID bit is 1 holds a stored profile.

REPORT is cleared before STATUS is read, so a profile stored after the clear
sets REPORT again and raises ``irq`` once more, even if the STATUS read has
already shown it. A store that comes in the same reg_clk cycle as the clear
keeps REPORT set. REPORT does not name the slot, and it is set once for any
number of stores before the clear. SLOT_VALID shows which slots hold a
profile, not which profiles are new.

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's function that recovers power.
The outline, ports, pin positions, pin layers and pin order are those of
release 1.1, and sign-off's ``frozen`` check holds them to a file written from
release 1.1's final database, so the SoC floorplan and the top's wiring do not
change. The figures below come from run 020 (commit c676bd0) and the whole
sign-off of run 021.

Power
~~~~~

Each SRAM macro's clock now passes only the edges of an access, and each
macro's 64-bit read-data register is clocked only in the cycle after a read.
In release 1.1 the macros' clock pins drew 36.2 mW of the 94.85 mW at TT on
the workload, charged on every edge whether ``ce`` was high or not, at an
access duty of 0.51% for a corner-turn bank and 8.40% for a profile bank (run
record 019). Sign-off's power of release 1.2 on the same workload is given in
the release history (section Release 1.2) and in run record 021. The specification's SRAM current (3 mA a
macro, 36.0 mW) is added by sign-off for every macro whatever it does, so it
stays in the figure unchanged. Cells' standby leakage at SS fell from
0.494 mW to 0.327 mW, because leakage recovery moved cells with slack to spare
to slower threshold voltages (SLVT cells from 7,348 to 3,965).

The top's supply plan needs no change, since the block draws less than
before. The power and IR summary of the views (``bfr_top_power.txt``) is
rebuilt from release 1.2's layout.

Macro clock schedule
~~~~~~~~~~~~~~~~~~~~

Each macro's clock gate hangs by a drive buffer of its own on the clock root
net of core_clk, so that the macro pin arrives ahead of the registers that
drive its inputs. Measured on the routed design (``make clock-report``,
``runs/macro_clock_SS.tsv`` and ``runs/macro_clock_FF.tsv``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Macro clock pins (ps)
     - Earliest input register (ps)
     - Lead of the macro pin (ps)
   * - SS
     - 212.0 to 236.5
     - 294.7 to 295.5
     - 58.2 to 83.5
   * - FF
     - 103.1 to 122.0
     - 169.6 to 170.5
     - 48.2 to 66.8

The macro inputs pay the lead in setup, and the read paths gain it. For the
top, the block's clock arrival at its registers and its port timing are those
of the release 1.2 timing models, which must replace those of release 1.1.
The 1,063 hold buffers of release 1.2 (release 1.1: 4,976) change the block's
internal hold only. The top must not add its own skew between the block's
clock port and the macros, since they sit inside the block.

Spare cells
~~~~~~~~~~~

The block holds 53 groups of spare cells for metal-only ECOs, 583 cells in
all (1.08% of the 53,565 logic cells), and every row site lies within 18.2 um
of a group. Each group holds eleven cells: one SDFHx1 scan flip-flop, TIEHIx1
and TIELOx1, two INVx1, two NAND2x1, two NOR2x1, one AOI21x1 and one OAI21x1.
Gate inputs are tied (NAND2 and AOI21 high, the rest low), outputs are open,
and the gates are dont_touch. The flip-flop's clock, D, SE and SI are tied
low, and it joins no scan chain, so the scan chain file names the 53 spare
flip-flops as unchained. Every spare's name is ``spare_g<row>_<col>_<kind>``.
The centres of the groups, from ``runs/spares.tsv`` (written by ``make
spares-check`` from the routed design of run 020, with each cell's place):

.. list-table::
   :header-rows: 1

   * - Group
     - Centre x, y (um)
     - Group
     - Centre x, y (um)
     - Group
     - Centre x, y (um)
   * - g0_0
     - 13.7, 14.1
     - g0_1
     - 37.4, 13.8
     - g0_2
     - 60.9, 14.0
   * - g0_3
     - 84.2, 14.0
     - g0_4
     - 107.7, 14.0
     - g0_5
     - 136.3, 14.0
   * - g0_6
     - 161.9, 14.0
     - g0_7
     - 187.5, 14.1
     - g0_8
     - 212.7, 14.0
   * - g1_0
     - 13.6, 37.2
     - g1_1
     - 37.2, 37.3
     - g1_2
     - 60.7, 37.2
   * - g1_3
     - 83.9, 37.3
     - g1_4
     - 107.4, 37.2
     - g1_5
     - 136.1, 37.2
   * - g1_6
     - 161.7, 37.4
     - g1_7
     - 187.1, 37.3
     - g1_8
     - 202.0, 46.3
   * - g2_0
     - 14.0, 60.6
     - g2_1
     - 37.0, 60.5
     - g2_2
     - 64.0, 60.4
   * - g2_3
     - 78.0, 60.5
     - g2_4
     - 107.8, 60.4
     - g2_5
     - 131.0, 60.5
   * - g2_6
     - 154.6, 60.5
     - g2_7
     - 178.3, 60.4
     - g2_8
     - 202.0, 60.5
   * - g3_0
     - 13.6, 83.8
     - g3_1
     - 37.0, 83.6
     - g3_2
     - 64.3, 83.7
   * - g3_3
     - 78.1, 83.7
     - g3_4
     - 107.8, 84.0
     - g3_5
     - 131.0, 83.7
   * - g3_6
     - 154.6, 83.7
     - g3_7
     - 178.2, 83.7
     - g3_8
     - 202.0, 83.7
   * - g4_0
     - 13.8, 106.9
     - g4_1
     - 37.2, 106.9
     - g4_2
     - 64.3, 107.0
   * - g4_3
     - 77.6, 106.7
     - g4_4
     - 107.6, 106.7
     - g4_5
     - 131.3, 106.9
   * - g4_6
     - 154.5, 107.0
     - g4_7
     - 178.3, 106.8
     - g4_8
     - 201.7, 106.9
   * - g5_0
     - 13.8, 130.2
     - g5_1
     - 36.9, 130.1
     - g5_2
     - 64.1, 130.2
   * - g5_3
     - 77.8, 130.2
     - g5_4
     - 107.8, 130.2
     - g5_5
     - 131.2, 130.1
   * - g5_6
     - 155.0, 130.1
     - g5_7
     - 178.5, 130.2
     -
     -

What changes for the SoC top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Nothing at the ports, pins, outline, supply pins or keep-out, so the top's
  floorplan, wiring and budgets stay as they are.
- The GDS, LEF abstract, netlist, SPEF, timing models, SDC files, scan chain
  file and power summary are all rebuilt from release 1.2's routed design, and
  the top must take every one of them from ``views/`` and the views of
  release 1.2 together.
- The scan chain file names the spare flip-flops as unchained. The chains
  keep their number, ports and clocks, but their order and length differ
  from release 1.1 (the registers behind one clock gate now stand together),
  so the test program must take the order, length and polarity of every chain
  from release 1.2's file.
- ID still reads version 0x02, since the function is that of release 1.1.

Release 1.3
-----------

Release 1.3 is release 1.2 with ECO 2, the stored slot, made on the metal and
via layers of release 1.2's routed database with the spare cells of that
layout. A chip built from release 1.2's base layers takes release 1.3 with new
masks for M1 to M5 and V1 to V4 only. No cell is added, removed, moved or
resized, fill and decap included, and the wires and vias of V5 and M6 to M9
are those of release 1.2 (sign-off's ``frozen`` check of the ECO holds base
layers, placement, clock tree, ports, pins, pin order, outline and these
layers against release 1.2's final database). Figures come from the ECO's
layout, run 023.

.. list-table::
   :header-rows: 1

   * - Layers
     - Release 1.3 against release 1.2
   * - Base layers, cells, fill and decap
     - unchanged
   * - M1, V1, M2, V2, M3, V3, M4, V4, M5
     - changed: 65 nets routed again (``runs/eco2/layers.txt``)
   * - V5, M6, V6, M7, V7, M8, V8, M9
     - unchanged

Register change
~~~~~~~~~~~~~~~

ID reads version 0x03 in bits 15:8. STATUS bits 9:8 (STORED_SLOT) give the
slot of the latest profile store (interface, sections Registers and
Interrupt). STORED_SLOT changes at the reg_clk edge that sets REPORT for the
same store, so it is current once REPORT reads 1. SLOT_VALID leads it by one or
two reg_clk cycles, so software that orders stores by STORED_SLOT reads it
after REPORT, not from the STATUS word that first shows the new valid bit.
A register reset clears STORED_SLOT and a core reset keeps it.

Spares used and left
~~~~~~~~~~~~~~~~~~~~

The ECO uses 29 spare cells of seven groups around the register block: four
flip-flops, six AOI21, three OAI21, seven NOR2, three NAND2 and six INV.
Only these lost their dont_touch mark. Their tie connections were cut, and
every input of a used gate carries a signal, so none stays tied. The spares that remain (``runs/eco2/spares.tsv``, written
by ``make eco2-spares-check``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
   * - Groups left whole
     - 46 of 53
   * - Free flip-flops
     - 49
   * - Groups with at least one free gate
     - 52 (g0_4 has none left)
   * - Farthest row site from a free flip-flop
     - 36.4 um
   * - Farthest row site from a group with free gates
     - 28.6 um

The used cells by group are g0_3 (5), g0_4 (9), g0_5 (2), g1_3 (3), g1_4 (6),
g1_5 (3) and g2_5 (1). The free flip-flops nearest the register block are
taken, so a later ECO there must reach up to 36.4 um for a flip-flop, against
18.2 um in release 1.2. Only g0_3 and g0_4 lie within 20 um of a reg_clk leaf,
and both are used.

Scan and test program
~~~~~~~~~~~~~~~~~~~~~

The four new registers are the spare flip-flops ``spare_g1_3_flop`` and
``spare_g2_5_flop`` (the slot held in the core_clk domain) and
``spare_g0_4_flop`` and ``spare_g0_3_flop`` (STORED_SLOT, reg_clk). Each is
clocked from the nearest leaf of its branch (ungated core_clk, or reg_clk),
and is stitched into scan chain 2 beside a register of the register block: the first two follow
``u_regs.pending_profile_stored``, the other two follow ``u_regs.irq_report``.
Chain 2 grows from 1,712 to 1,716 flip-flops and stays even, so its polarity
at ``scan_out[2]`` is unchanged, and the longest chain (chain 1, 1,718) is
unchanged. The scan chain file of release 1.3 gives the new order and names
the 49 spare flip-flops that stay unchained. The test program must take the
order of chain 2 from that file.

What changes for the SoC top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Nothing at the ports, pins, outline, supply pins or keep-out.
- The LEF abstract holds release 1.2's pins and obstructions; only the order
  of the pins in the file differs (the supply pins come first). The GDS, netlist, SPEF, timing
  models, SDC files, scan chain file and power summary are rebuilt from the
  ECO's routed database; the committed LEF and Liberty views stand in
  ``views/eco2/``. Four clock leaves gained a sink each, and 65 nets were
  routed again, so the top takes release 1.3's timing models.
- Software tells release 1.3 by ID version 0x03.

Release 1.4
-----------

Release 1.4 lays out one RTL as two blocks: ``bfr`` for the single-radio chip,
in release 1.1's outline, and the derivative ``bfr-tri`` for the tri-band
chip, 159.30 um square. Both have the ports, the register map and the
behaviour of release 1.3 (ID version 0x03, STORED_SLOT in STATUS bits 9:8),
so software treats them as release 1.3. Every view of both is new. The
figures below are those of run 027, the record run of release 1.4.

Single-radio block
~~~~~~~~~~~~~~~~~~

``bfr`` is a new layout from synthesis with release 1.2's flow. For the SoC
top of the single-radio chip:

- Nothing changes at the ports, pins, pin order, outline, supply pins or
  keep-out. Sign-off's ``frozen`` check holds the outline, ports, pins and pin
  order to release 1.1's, so the top's floorplan, wiring and budgets stay as
  they are.
- Every mask is new, base layers included, since the layout is new from
  synthesis. A chip revision on release 1.4 cannot reuse release 1.2's or
  1.3's base layers.
- The GDS, LEF abstract, netlist, SPEF, timing models, SDC files, scan chain
  file and power summary are rebuilt from release 1.4's routed design, and
  the committed LEF and Liberty views stand in ``views/``.
- The registers of the stored slot are ordinary registers now, stitched by
  location like the others, and the spare groups by the register block add
  eight spare flip-flops, which the scan chain file names as unchained with
  the other spares. The test program must take the order, length and polarity
  of every chain from release 1.4's file: eight chains of 1,709 to 1,719
flip-flops on core_clk (inverted) and 1,196 on mac_clk (run 027).

Tri-band chip
~~~~~~~~~~~~~

The three instances on the tri-band chip are one layout, ``bfr-tri``, so the
SoC gets one outline, one pin map and one set of views (``views/bfr-tri/``
and the level's built views). An instance differs from the others only by its
place and orientation on the chip.

.. list-table::
   :header-rows: 1

   * - Item
     - ``bfr-tri``
   * - die
     - 159.30 x 159.30 um (25,376.49 um2), core inset 2.16 um
   * - keep-out
     - x and y from 129.30 to 159.30 um: no cell, row or rail, and no wire of
       the block on M1 to M4
   * - signal pins
     - M4 on the west and east edges, M5 on the south edge, release 1.1's size
       (0.024 um wide, 0.084 um deep)
   * - supply pins
     - VDD and VSS straps on M9, seven of each, 1.6 um wide and 21.6 um apart,
       the VDD straps at x = 15.36 to 144.96 um (left edges, run 027)
   * - routing inside the block
     - signals and clocks on M2 to M7, power on M5 to M9

Every pin keeps release 1.1's offset from the south-west end of its edge. The
west pins therefore stand at ``bfr``'s heights (y = 105.900 to 139.020 um) and
the south pins at its x positions (0.780 to 114.636 um), and the east pins at
``bfr``'s heights (y = 2.220 to 87.948 um) on the east edge at x = 159.30 um.
The tables of section Pins and budgets by edge apply pin by pin, with the east
edge at x = 159.30 um, and with them every budget. Each edge keeps ``bfr``'s
pin order (west 75 pins, south 123, east 83), so the three instances are
wired the same way as a ``bfr`` would be.

A copy may only be mirrored, as for ``bfr`` (see Orientations). The pins lie
0.012 um plus a multiple of 0.048 um from the block's origin, and 159.30 um is
not a whole number of half pitches (3,318.75 pitches), so a mirrored copy
needs its origin 0.036 um off the top's 0.048 um grid in the mirrored
direction to keep its pins on track:

.. list-table::
   :header-rows: 1

   * - Orientation
     - MAC stream
     - Precoder stream
     - Register port, clocks, test
     - Keep-out
     - Origin on the top's tracks
   * - R0
     - west
     - east
     - south
     - northeast
     - x and y on multiples of 0.048 um
   * - MY
     - east
     - west
     - south
     - northwest
     - x on 0.036 um plus a multiple of 0.048 um, y on a multiple of 0.048 um
   * - MX
     - west
     - east
     - north
     - southeast
     - x on a multiple of 0.048 um, y on 0.036 um plus a multiple of 0.048 um
   * - R180
     - east
     - west
     - north
     - southwest
     - x and y on 0.036 um plus a multiple of 0.048 um

The offsets follow from the pin grid and the outline. They have not been
checked on a top.

Each instance needs the following of the top. The rules of the sections
above (Clocks and the register port, Clock arrival and port timing, Resets,
Test) hold for each instance on its own.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - What the instance needs
   * - ``core_clk``
     - 1.12 GHz (892.857 ps), the top's registers on port paths balanced to
       the instance's mean arrival, which the timing models give at each corner
   * - ``mac_clk``
     - 640 MHz (1,562.5 ps), asynchronous to core_clk, with its MAC's stream
   * - ``reg_clk_en``
     - from a core_clk register, high in alternate cycles at all times, with
       the register master clocked on the core_clk edges at which reg_clk
       rises
   * - ``core_rst_n``, ``reg_rst_n``, ``mac_rst_n``
     - each from a register of its own domain, at least the minimum lengths of
       the interface document, and each shared as ARESETn with the partner of
       its interface
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - held at 0 (``test_mode``, ``scan_en``) in functional mode; eight chains
       shifted at 100 MHz on core_clk (chains 0 to 6) and mac_clk (chain 7),
       lengths from the instance's scan chain file (1,709 to 1,719 and 1,196)
   * - VDD, VSS
     - every M9 strap joined along its length; 84.3 mA on each rail at TT on
       the workload (run 027)
   * - the keep-out
     - the chip's process and thermal monitor placed in it, with its wiring
       on M1 to M4 through the keep-out's two outer edges, and a routing
       channel of the top along them

For each instance, the figures below come from the views of the record run.

.. list-table::
   :header-rows: 1

   * - Figure of one instance
     - ``bfr-tri``
   * - sign-off power at TT on the workload
     - 59.03 mW (SRAMs 38.69 mW, an estimate on their typical-only views)
   * - current on VDD and on VSS at TT
     - 84.3 mA each, 7.2 to 16.8 mA a strap
   * - worst static drop on VDD and on VSS at TT
     - 1.80% and 1.43%, against about 1.78% estimated from the first
       placement (specification, section Outline of bfr-tri)
   * - mean clock arrival at the registers, SS, TT and FF
     - in the timing models ``views/bfr-tri/bfr_top_SS.lib``, ``_TT`` and
       ``_FF``, which carry the insertion of each clock
   * - macro clock lead at FF
     - 34.6 ps at the least (top corner-turn bank), against 30 ps

The drops of the levels add, as for ``bfr`` (see Supply): the top's share of
the chip's IR budget is that budget less the block's 3%, measured from the
top's supply sources to each instance's M9 straps.

Release 1.5: faster grade
-------------------------

``bfr-fast`` replaces ``bfr`` on the single-radio chip where the chip runs the
core at 1.28 GHz. It has ``bfr``'s ports, register map and behaviour (ID
version 0x03), its outline, pins, pin order, supply pins and keep-out, and its
abstract's footprint and pin rectangles equal ``bfr``'s (``make LEVEL=bfr-fast
abstract-footprint``). The top's floorplan and wiring therefore stay, and its
clocks, register bus and budgets change as below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - What the SoC supplies or budgets
     - ``bfr``
     - ``bfr-fast``
   * - ``core_clk``
     - 1.12 GHz (892.857 ps)
     - 1.28 GHz (781.25 ps)
   * - register bus, clocked on the core_clk edges at which reg_clk rises
     - 560 MHz
     - 640 MHz
   * - ``mac_clk``
     - 640 MHz, asynchronous
     - 640 MHz, asynchronous
   * - ``core_rst_n`` low for at least 4 core_clk cycles
     - 3.571 ns
     - 3.125 ns
   * - ``reg_rst_n`` low for at least 3 reg_clk cycles (6 core_clk)
     - 5.357 ns
     - 4.688 ns
   * - ``mac_rst_n`` low for at least 4 mac_clk cycles, core_clk running
     - 6.25 ns
     - 6.25 ns
   * - port budgets (precoder 360 ps, MAC stream 700 ps, register port 890 ps,
       resets and ``irq`` half their clock's period)
     - as the interface document
     - the same in ps; the resets' and ``irq``'s half periods are 390.6 ps
       (core_clk) and 781.25 ps (reg_clk)

The faster grade draws more and leaks more than ``bfr``, so the chip's power,
leakage and IR budgets for the block change as below (``bfr`` from run 027,
``bfr-fast`` from the views of run 031).

.. list-table::
   :header-rows: 1

   * - Figure of the block
     - ``bfr``
     - ``bfr-fast``
   * - sign-off power at TT on the workload
     - 58.79 mW
     - 62.52 mW (SRAMs 38.85 mW, an estimate on their typical-only views)
   * - current on VDD and on VSS at TT
     - 83.99 mA each
     - 89.31 mA each, 4.98 to 10.93 mA a strap
   * - worst static drop on VDD and on VSS at TT
     - 1.18% and 1.30%
     - 1.36% and 1.32%
   * - standard cells' standby leakage at SS
     - 0.316 mW
     - 0.441 mW (10.7% SLVT cells)
   * - macro clock lead at FF
     - 40.9 ps
     - 55.5 ps at the least

Everything else at the ports is as for ``bfr``: ``reg_clk_en`` from a
core_clk register, high in alternate cycles; the resets from registers of
their own domains, each shared as ARESETn with its partner; the test ports,
chains and shift clocking. The scan chain file, timing models, SDC files,
power summary and every other view are the faster grade's own (``views/bfr-fast``
holds the committed LEF and Liberty views), and the test program takes the
chains' order, length and polarity from its scan chain file.

Not analysed
------------

- Only the functional and shift modes are constrained and signed off. No
  capture or at-speed test mode is timed.
- No test patterns were generated, so the fault coverage of the chains is
  unknown.
- Sign-off's power and drop are at the typical corner only. Power at SS and
  FF comes from the project's own analysis, and the drop was analysed at TT
  only. Dynamic drop and current density were not analysed (the kit's LEF
  gives no current limits, and sign-off does not judge them).
- Sign-off times no crosstalk. The layout is repaired for it, and the
  project's analysis of release 1.2 (run 020) times it at SS and FF in modes
  ``func`` and ``shift``, with ``scan_en`` and ``test_mode`` free at the shift
  clocking: setup at SS +28.8 ps (func) and +333.7 ps (shift), hold at FF
  +8.1 and +7.7 ps, every register, gate and macro clock pin clocked. TT was
  not timed with it.
- The port skew of run 013 was not measured (see Clock arrival and port
  timing).
- The fakeram macros have typical-only Liberty views and no layout, so every
  figure that rests on them is an estimate, and their paths carry a 10%
  derate.
- Each Liberty model is compared with the routed block at its corner (views
  document, section Checks). The models of run 013 now agree with the block
  within 0.5 ps at SS, TT and FF. The models committed with release 1.0 were
  16.3 ps pessimistic at SS on the setup of ``axil_arvalid``, because the
  model writer timed two inputs of one gate on a shared net as switching
  together. There is no flat timing of the block with the top's tree.
- The top's routing to the monitor and the monitor's own needs are outside
  this analysis.
