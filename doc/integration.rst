Courante-BFR resampler: integration notes
=========================================

The resampler is a hard block on ASAP7, laid out flat with twelve SRAM macros,
one instance for each radio. One RTL is laid out at three sign-off levels, and
each chip takes the levels of its own part below:

.. list-table::
   :header-rows: 1

   * - Level
     - Chip
     - Outline
     - core_clk
     - Final DEF (SHA-256 prefix)
   * - ``bfr``
     - single-radio, one instance
     - 216.00 x 143.64 um
     - 1.12 GHz
     - ``b58444e7``
   * - ``bfr-fast``
     - single-radio, one instance, in ``bfr``'s place
     - 216.00 x 143.64 um, ``bfr``'s footprint
     - 1.28 GHz
     - ``c89d3165``
   * - ``bfr-tri``
     - tri-band, three instances of one layout
     - 159.30 x 159.30 um
     - 1.12 GHz
     - ``5643ac50``

Run 038 laid out ``bfr`` and ``bfr-tri``, the layouts of release 1.6, and
run 041 laid out ``bfr-fast``, the layout of release 1.7. Run 042 rebuilt the
three from a clean checkout of release 1.7 and gave SIGNOFF PASS at every
level. The project's own check of the capacitance part of the correlation
target misses at every level (specification, section Known limitations), so
the blocks go to integration as not signed off. Every level has the same ports, register map and behaviour (ID version 0x03), which
the interface document gives. Signal pins lie on M4 (west and east edges) and
M5 (south edge), supply pins on M8 and M9, and a 30 x 30 um area at the
northeast corner is left free for the process and thermal monitor. Inside the
block, signals and clocks route on M2 to M7, and M5 to M9 carry the power grid.
These notes give what the SoC top must do around the block.

Common to both chips
--------------------

Views
~~~~~

Each level hands over the views below, all made from its routed and filled
design by ``make views`` with the level's ``LEVEL``. The folders of each
level are given in its chip's part. ``make commit-views`` copies the abstract
and the three timing models into the level's committed folder with a manifest
of every view's size, SHA-256 and run, and each level's sign-off compares the
committed abstract and models with those that it builds again.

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
     - outline, signal pins on M4 and M5, supply pins on M8 and M9,
       obstructions, and the keep-out open on M1 to M4
     - the routed database
   * - Liberty timing models at SS, TT and FF
     - port timing against the block's clock pins, with the clock insertion
       delay that the top balances
     - the routed database and its extracted wires, one session a corner
   * - netlist
     - the routed netlist without physical cells
     - the final stage of the flow
   * - SPEF
     - the routed wires' parasitics
     - OpenRCX with the kit's single rule set
   * - SDC
     - the level's constraints by mode (``func``, ``shift``)
     - ``constraints/``, as the timer read them
   * - scan chain file
     - each chain's order from ``scan_in`` (chain, position, instance,
       clock), its length and its polarity, and the unchained spare
       flip-flops
     - the scan stitching step of the flow
   * - power and drop summary
     - the block's power, supply current and static drop on each rail
     - sign-off's power and ir checks on the routed design

A timing model written in one session with the SS and FF libraries loaded
states the slow corner's late clock insertion at FF, 70 to 91 ps over FF's at
these levels (runs 038 and 041), and it can leave out arcs of the fast libraries (at
release 1.5's ``bfr-fast`` the setup of ``fb_axis_tvalid`` came out 7.23 ps
optimistic, run 034). A model
written with the constraints' driving cell on a clock port counts that driver
into every arc. Either hides hold misses at the top. The models of record are
written one corner a session without port drivers, and a top that writes its
own models should compare their FF clock tree paths with the table in section
Clock arrival and port timing.

Clocks and the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` and ``mac_clk`` are independent inputs. reg_clk is made inside
the block by a clock gate on core_clk, whose enable is a core_clk register that
samples ``reg_clk_en``. If ``reg_clk_en`` is sampled high at core_clk edge k,
reg_clk rises at core_clk edge k + 1 (interface, section Clocks). The gate
passes one high phase of core_clk every other cycle, so reg_clk has twice the
core period and is high for half a core period. The constraints give it as
edges 1, 2 and 5 of core_clk. The periods of each level are given in its
chip's part.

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

The timing models carry the register port's arcs on ``core_clk``, against the
core_clk edge at which reg_clk rises, so the top times the register port with
two core_clk cycles for setup. The master may present the AW and W channels of
a write in either order or together, and the block holds the first until the
second arrives (interface, section Registers).

Clock arrival and port timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port delay of the block counts from the mean arrival of its clock at the
block's registers. For an input, data that the top launches on an edge
arriving at the same time as that mean must reach the pin within the budget,
and must not change at the pin before that edge, since the minimum delays are
0. For an output, the top has the budget from the pin to its capturing
register, clocked at the same time. The top therefore balances its tree so
that its registers on these paths see their clock when the block's registers
do. Sign-off's clock check holds the registers on port paths within 30 ps of
their clock's mean arrival at every corner, and it passed at every level in
runs 038 and 041. The largest departure that it measured was 9.2 ps at ``bfr``, 5.3 ps
at ``bfr-fast`` and 5.9 ps at ``bfr-tri``, each on core_clk at SS.

The timing models give the mean early and the mean late arrival at the
registers as the clock tree paths of each clock pin, from the pin at zero
input slew and without a port driver. Port delays count from the midpoint of
the two. The top's own driver adds its delay to them.

.. list-table::
   :header-rows: 1

   * - Clock pin, early / late (ps)
     - SS
     - TT
     - FF
   * - ``bfr`` core_clk
     - 193.78 / 229.37
     - 146.05 / 171.76
     - 119.07 / 139.23
   * - ``bfr`` mac_clk
     - 149.07 / 179.44
     - 111.54 / 133.35
     - 90.36 / 107.24
   * - ``bfr-fast`` core_clk
     - 198.32 / 233.89
     - 149.95 / 175.76
     - 122.84 / 143.18
   * - ``bfr-fast`` mac_clk
     - 154.26 / 184.29
     - 116.67 / 138.41
     - 95.03 / 112.11
   * - ``bfr-tri`` core_clk
     - 185.67 / 221.25
     - 139.81 / 165.67
     - 114.42 / 134.75
   * - ``bfr-tri`` mac_clk
     - 160.95 / 192.27
     - 124.70 / 148.06
     - 103.61 / 122.33

The figures are those of the committed models of each level, the views of
run 038 and, for ``bfr-fast``, run 041. The mixed-corner FF models of those
runs' own checks, written in a
session with the SS and FF libraries loaded, have the early arrivals of the
FF column and the late arrivals of the SS column. reg_clk has no pin of its
own. Its mean arrival at the register block at FF, through the core_clk pin,
is 128.51 ps at ``bfr``, 130.62 ps at ``bfr-fast`` and 125.25 ps at
``bfr-tri`` (runs 038 and 041).

Each SRAM macro's clock is gated inside the block and scheduled ahead of the
registers that drive its inputs, by at least 30 ps at FF (the least leads of
each level are in its chip's part). The macros sit inside the block, so the top
adds no skew of its own between the block's clock port and them.

Resets
~~~~~~

The three resets are synchronous and active low, each an input of its own
clock domain, timed at half a period of that clock. The top drives each from
a register of that domain, such as the output of its reset synchronizer. At
power-up all three are asserted together, with both clocks running and
``reg_clk_en`` toggling, for at least the minimum lengths. Each AXI partner
takes the reset of its domain as ARESETn, so that its VALID outputs are low
while the block's side is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Shared as ARESETn with
     - Minimum length, in cycles of that clock
   * - ``core_rst_n``
     - core_clk
     - the precoder
     - 4 core_clk cycles
   * - ``reg_rst_n``
     - reg_clk
     - the register master
     - 3 reg_clk cycles (6 core_clk cycles)
   * - ``mac_rst_n``
     - mac_clk
     - the MAC
     - 4 mac_clk cycles, with core_clk running

The lengths and what each covers are derived in "Resets and the feedback FIFO
handshake", section Minimum reset lengths. Each chip's part gives them in ns
at its levels' clocks. ``reg_clk_en`` keeps its pattern through every reset.
When a MAC reset meets a core reset, as at power-up, the unpacker stays in
reset until the hold of that MAC reset's handshake (same document, section
Power-up).

Crossings
~~~~~~~~~

The only asynchronous crossing is the feedback FIFO inside the block, between
mac_clk and core_clk, with Gray pointers and its reset handshake through
two-stage synchronizers. Each crossing path is bounded by one core period
rounded down to 10 ps: 890 ps at ``bfr`` and ``bfr-tri``, 780 ps at
``bfr-fast``. The top adds none. The MAC stream ports belong to mac_clk and
every other functional port to core_clk or reg_clk, so the top must drive and
capture each port in its own clock domain, and constrain mac_clk as
asynchronous to core_clk.

Pins and budgets by edge
~~~~~~~~~~~~~~~~~~~~~~~~

Every level has the same 281 signal pins at the same offsets from the
southwest end of each edge, in the same order (west 75 pins, south 123, east
83). ``bfr`` and ``bfr-fast`` keep release 1.1's pins by sign-off's ``frozen``
check, and ``bfr-tri`` has them at the same offsets on its own outline.
Positions below are pin centres in um along the edge from the block's
southwest corner, read from the committed abstracts (runs 038 and 041),
which are the reference for the exact places. The east edge is at x = 216.00 um in
``bfr`` and ``bfr-fast`` and at x = 159.30 um in ``bfr-tri``. Each pin is
0.024 um wide and 0.084 um deep, on a track of its layer. Budgets are the time
outside the block, maximum delay, with a minimum of 0. Every port is
characterized with a BUFx4_ASAP7_75t_R driver and a 5 fF load. A budget of
half a period depends on the level's clocks, and its value at each level is
given in its chip's part.

West edge (x = 0), M4:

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

East edge, M4, below the keep-out:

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

South edge (y = 0), M5, from 0 to 114.64 um:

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
     - half a reg_clk period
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
     - half a core_clk period
     - 101.004, 84.684
   * - ``reg_rst_n``
     - in
     - reg_clk
     - half a reg_clk period
     - 100.620
   * - ``mac_rst_n``
     - in
     - mac_clk
     - half a mac_clk period
     - 72.300
   * - ``test_mode``, ``scan_en``
     - in
     - core_clk and mac_clk
     - 3 ns in shift, half a period in ``func``
     - 113.196, 107.628
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - in, out
     - core_clk
     - 3 ns in shift, half a period in ``func``
     - 14.892 to 114.636
   * - ``scan_in[7]``, ``scan_out[7]``
     - in, out
     - mac_clk
     - 3 ns in shift, half a period in ``func``
     - 41.100, 72.492

In functional mode ``test_mode`` and ``scan_en`` are held at 0, and the scan
ports carry a budget of half a period of their chain's clock.

Supply and IR budget
~~~~~~~~~~~~~~~~~~~~

VDD and VSS are pins on M9 straps 1.6 um wide at a pitch of 21.6 um, which run
the height of the core, with M8 straps under them on which the top may also
land. Each chip's part gives their places. The top joins every M9 strap along
its length, from the pad layer above or with its own straps, because the
block's drop is measured with each rail fed over all of its M9 straps. The
current of a strap is that of the M8 to M9 vias under it.

The specification holds the block's own static drop to 3% of the supply on
each rail. The drops of the levels add, so the top's share of the chip's IR
budget is that budget less the block's 3%, measured from the top's supply
sources to the block's M9 straps. The chip's budget is not part of this
block's specification.

Sign-off measures power and drop at TT (0.70 V) only, in mode ``func``, on the
testbench's workload run simulated on the final netlist at the level's own
clock periods. It takes the SRAMs at their Liberty power, which their
typical-only views give, and adds the specification's SRAM current (2.5 mW
for each 128x64 and 4 mW for each 256x64) for every macro whatever it does.
The power, current and drop of every level are therefore estimates. The
standby leakage at SS is that of the standard cells alone, by the
place-and-route tool's timer with no activity.

Keep-out and monitor
~~~~~~~~~~~~~~~~~~~~

The keep-out is the 30 x 30 um square at the block's northeast corner (its
place at each level is in the chip's part). It holds no standard cell, row,
tap or rail, and no wire of the block on M1 to M4. The block's VDD and VSS
mesh crosses it on M5 to M9, and the router may use M5 to M7 over it. The
monitor is an instance of the top, placed inside the keep-out, and must use
M1 to M4 only. Its supply and its signals must reach it on M1 to M4 through
the keep-out's north and east sides, which are the block's outer edges. The
rest of the block is the block's own on every layer, and the block offers no
pin in the keep-out, so the M5 to M9 straps above the monitor cannot feed it.
The top must leave a routing channel along those two edges.

Orientations
~~~~~~~~~~~~

The rows are horizontal, and ASAP7 alternates layer directions, so a copy may
only be mirrored, never turned by 90 degrees. A turned copy would put its M4
pins on horizontal edges and its M9 straps across the top's M9 direction. The
keep-out and the monitor turn with the copy.

The pins lie on the block's M4 and M5 tracks, 0.012 um plus a multiple of
0.048 um from its origin. The width of ``bfr`` and ``bfr-fast``, 216.00 um, is
a whole number of track pitches (4,500), so a copy mirrored about the y axis
has its south pins half a pitch (0.024 um) off the tracks unless its origin
moves by that much. Their height, 143.64 um, is an odd number of half pitches,
which keeps the M4 pins of a copy mirrored about the x axis on track. The side
of ``bfr-tri``, 159.30 um, is not a whole number of half pitches (3,318.75
pitches), so a mirrored copy needs its origin 0.036 um off the top's 0.048 um
grid in the mirrored direction.

.. list-table::
   :header-rows: 1

   * - Orientation
     - MAC stream
     - Precoder stream
     - Register port, clocks, test
     - Keep-out
     - Origin on the top's tracks, ``bfr`` and ``bfr-fast``
     - Origin on the top's tracks, ``bfr-tri``
   * - R0
     - west
     - east
     - south
     - northeast
     - x and y on multiples of 0.048 um
     - x and y on multiples of 0.048 um
   * - MY
     - east
     - west
     - south
     - northwest
     - x on 0.024 um plus a multiple of 0.048 um, y on a multiple of 0.048 um
     - x on 0.036 um plus a multiple of 0.048 um, y on a multiple of 0.048 um
   * - MX
     - west
     - east
     - north
     - southeast
     - x and y on multiples of 0.048 um
     - x on a multiple of 0.048 um, y on 0.036 um plus a multiple of 0.048 um
   * - R180
     - east
     - west
     - north
     - southwest
     - x on 0.024 um plus a multiple of 0.048 um, y on a multiple of 0.048 um
     - x and y on 0.036 um plus a multiple of 0.048 um

A copy may take any of these, as long as its precoder stream faces its
adjacent precoder (360 ps), its MAC stream has its 700 ps path to the MAC, and
its keep-out keeps a free edge of the top for the monitor's wiring.

Test modes and pins
~~~~~~~~~~~~~~~~~~~

Every flip-flop is a scan flip-flop on one of eight chains, ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 6 shift on core_clk and chain 7 on mac_clk. A
chain never mixes clocks, so no lockup latch is needed. In shift mode
``test_mode`` and ``scan_en`` are 1, core_clk and mac_clk run at 100 MHz
(10 ns), every clock gate is held open, and reg_clk is core_clk passed through
its gate. Every scan flip-flop is an SDFH cell, whose output is QN, so every
stage inverts. A chain of even length gives back at ``scan_out`` the values
shifted in, and a chain of odd length gives their complement. The test program
takes the order, length and polarity of every chain from the level's own scan
chain file, which also names the spare flip-flops that join no chain. The
chains of each level are given in its chip's part.

Register software
~~~~~~~~~~~~~~~~~

Software that replays a profile on its own command, rather than by
AUTO_REPLAY, can wait for the report interrupt instead of polling SLOT_VALID:

1. Set REPORT_IRQ_EN in CTRL, keeping the other bits of CTRL.
2. When ``irq`` rises, read IRQ_STATUS.
3. If REPORT is 1, write 1 to bit 2 of IRQ_STATUS to clear it.
4. Read STATUS. Each slot whose SLOT_VALID bit is 1 holds a stored profile,
   and STORED_SLOT names the slot of the latest store.

REPORT is cleared before STATUS is read, so a profile stored after the clear
sets REPORT again and raises ``irq`` once more, even if the STATUS read has
already shown it. A store that comes in the same reg_clk cycle as the clear
keeps REPORT set. REPORT is set once for any number of stores before the
clear. SLOT_VALID leads STORED_SLOT by one or two reg_clk cycles, so software
that orders stores by STORED_SLOT reads it after REPORT, not from the STATUS
word that first shows the new valid bit (interface, section Interrupt).

Single-radio chip: bfr and bfr-fast
-----------------------------------

The single-radio chip takes ``bfr`` or ``bfr-fast`` in one footprint. Both have
the same outline, pins, pin order, supply pins and keep-out. Sign-off's
``frozen`` check holds both to release 1.1's outline, ports, pins and pin
order (runs 038 and 041), and ``bfr-fast``'s committed abstract is byte for
byte ``bfr``'s (the same SHA-256 in the manifests of runs 038 and 041). ``make
LEVEL=bfr-fast abstract-footprint``, which compares the footprint, its 283
pins and their 315 port rectangles, last ran on release 1.5's layouts
(run 032). The top's floorplan and wiring are therefore the same for both.
``bfr`` runs core_clk at 1.12 GHz and ``bfr-fast`` at 1.28 GHz, and the two
differ in their clocks, budgets, power and views.

Views and masks
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Built by
     - Built into
     - Committed in
     - Views of
   * - ``bfr``
     - ``make views``
     - ``build/bfr/views``
     - ``views/``
     - run 038
   * - ``bfr-fast``
     - ``make LEVEL=bfr-fast views``
     - ``build/bfr-fast/views``
     - ``views/bfr-fast/``
     - run 041

Each level's views come from its own routed design in ``build/<level>/final``,
which ``make final`` leaves there. ``bfr-fast``'s timing models and SDC files
are written from its own constraints (core_clk at 781.25 ps), and its power
summary from the workload run at that period. The LEF of one level does not
stand in for the other's either, because the footprint check lets their
obstructions differ.

``bfr`` is laid out from synthesis at 1.12 GHz (release 1.6, run 038) and
``bfr-fast`` from its own at 1.28 GHz (release 1.7, run 041), each with masks
of its own, base layers included. The
base layers of each level are recorded in its committed base-layer digest,
from which any later metal-only ECO starts (flow manual, section Base-layer
digests).

Outline, pins and keep-out
~~~~~~~~~~~~~~~~~~~~~~~~~~

The die is 216.00 x 143.64 um at both levels. The west edge (x = 0) takes the
MAC stream over its whole length, the east edge (x = 216.00 um) the precoder
stream from 0 to 111.64 um, below the keep-out, and the south edge (y = 0) the
register port, clocks, resets and scan from 0 to 114.64 um, west of the
profile store. The pins and their budgets are those of section Pins and
budgets by edge. The keep-out spans x = 186.00 to 216.00 um and y = 113.64 to
143.64 um.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - ``bfr``
     - ``bfr-fast``
   * - ``core_clk``
     - 892.857 ps (1.12 GHz)
     - 781.25 ps (1.28 GHz)
   * - reg_clk, core_clk divided by two in the gate
     - 1,785.7 ps (560 MHz), high 446.4 ps, low 1,339.3 ps
     - 1,562.5 ps (640 MHz), high 390.6 ps, low 1,171.9 ps
   * - register bus, clocked on the core_clk edges at which reg_clk rises
     - 560 MHz
     - 640 MHz
   * - ``mac_clk``, asynchronous
     - 1,562.5 ps (640 MHz)
     - 1,562.5 ps (640 MHz)
   * - every clock in ``shift``
     - 10 ns
     - 10 ns

Every bench run of ``bfr-fast`` drives core_clk at 781.25 ps and mac_clk at
1,562.5 ps, and its sign-off power names the 0.78125 ns period (run 041).

Reset lengths
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - ``bfr``
     - ``bfr-fast``
   * - ``core_rst_n``
     - 4 core_clk cycles
     - 3.571 ns
     - 3.125 ns
   * - ``reg_rst_n``
     - 3 reg_clk cycles (6 core_clk cycles)
     - 5.357 ns
     - 4.688 ns
   * - ``mac_rst_n``
     - 4 mac_clk cycles, core_clk running
     - 6.250 ns
     - 6.250 ns

Budgets
~~~~~~~

The precoder (360 ps), MAC stream (700 ps) and register port (890 ps) keep
their budgets in ps at both levels. The budgets of half a period are these:

.. list-table::
   :header-rows: 1

   * - Ports
     - ``bfr``
     - ``bfr-fast``
   * - ``reg_clk_en``, ``core_rst_n``, and in ``func`` the test enables and
       the core_clk scan ports
     - 446.4 ps
     - 390.6 ps
   * - ``reg_rst_n``, ``irq``
     - 892.9 ps
     - 781.25 ps
   * - ``mac_rst_n``, and in ``func`` the mac_clk scan ports
     - 781.25 ps
     - 781.25 ps

Supply, power and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~

Each rail has ten M9 straps from y = 2.15 to 141.49 um, centred at
x = 16.16 + 21.6 n um (VDD) and x = 12.96 + 21.6 n um (VSS) for n = 0 to 9,
and seven M8 straps across the core (committed abstracts of both levels).

.. list-table::
   :header-rows: 1

   * - Figure of the block
     - ``bfr``
     - ``bfr-fast``
   * - sign-off power at TT on the workload, estimate (of it the SRAMs)
     - 58.81 mW (38.69 mW); limit 64 mW
     - 62.35 mW (38.85 mW); limit 65 mW
   * - current on VDD and on VSS at TT, estimate
     - 84.01 mA each
     - 89.07 mA each
   * - current of one M9 strap at TT, least and most, estimate
     - VDD 4.67 to 10.18 mA, VSS 5.29 to 10.57 mA
     - VDD 4.47 to 10.64 mA, VSS 5.47 to 11.02 mA
   * - worst static drop on VDD and on VSS at TT, estimate
     - 1.16% (8.10 mV) and 1.26% (8.79 mV)
     - 1.18% (8.26 mV) and 1.32% (9.21 mV)
   * - standard cells' standby leakage at SS, SLVT share
     - 0.3136 mW (limit 0.33 mW), 6.7%
     - 0.4871 mW (limit 0.50 mW), 11.3%
   * - least macro clock lead at FF
     - 41.4 ps
     - 44.3 ps

Power, rail and strap currents and both rails' drops are those of the level's
committed power summary (``views/bfr_top_power.txt`` and
``views/bfr-fast/bfr_top_power.txt``), which ``make power-summary`` builds from
the level's own sign-off run on its final DEF and which lists the current of
each strap. The committed summaries were built from the sign-off reports of
run 038 (``bfr``) and run 041 (``bfr-fast``), and every ``make signoff``
holds them to the ones that its run builds (own check ``power-summary``). The
outer straps, at the core's east and west edges, carry the least current.
Leakage, SLVT share and the macro clock lead are those of the same runs. Every
supply figure rests on the SRAMs' typical-only views and sign-off's stated
SRAM current, so they are estimates.

Spare cells
~~~~~~~~~~~

Each level holds 593 spare cells for metal-only ECOs (1.07% of the logic
cells at ``bfr``, 1.04% at ``bfr-fast``), in 55 groups, none of them used:

- 53 groups on a lattice of about 23.5 x 23.2 um, each of eleven cells: one
  SDFHx1 scan flip-flop, TIEHIx1 and TIELOx1, two INVx1, two NAND2x1, two
  NOR2x1, one AOI21x1 and one OAI21x1.
- Two groups by the register block, each of four SDFHx1 flip-flops and a
  TIELOx1: ``g0_4y`` by its reg_clk registers and ``g0_4z`` by its ungated
  core_clk registers.

Gate inputs are tied (NAND2 and AOI21 high, the rest low), outputs are open,
and the gates are dont_touch. Each flip-flop's clock, D, SE and SI are tied
low, and it joins no scan chain, so the scan chain file names the 61 spare
flip-flops as unchained. Every spare's name begins with ``spare_g<row>_<col>``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bfr``
     - ``bfr-fast``
   * - spare cells used
     - none
     - none
   * - farthest row site from a group
     - 18.3 um
     - 18.2 um
   * - free flip-flops within 20 um of the register block's reg_clk and
       ungated core_clk leaf pins
     - 12 and 10
     - 11 and 11

The share, reach and free flip-flops are those of runs 038 (``bfr``) and 041
(``bfr-fast``). The spare lists, which give every spare's place and mark none
as used, are ``runs/spares.tsv`` and ``runs/bfr-fast/spares.tsv`` (the same
runs). No ECO has been made on either layout, since ECO 1 and ECO 2 are
part of the RTL.

Test program
~~~~~~~~~~~~

Each level has 13,209 scan flip-flops on its eight chains. The chains of the
two levels have the same lengths and polarities, but the levels' scan chain
files differ, so the test program of one does not serve the other.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - ``bfr``: length, polarity
     - ``bfr-fast``: length, polarity
   * - 0
     - core_clk
     - 1,716, true
     - 1,716, true
   * - 1
     - core_clk
     - 1,723, inverted
     - 1,723, inverted
   * - 2, 3, 4, 5
     - core_clk
     - 1,716, true
     - 1,716, true
   * - 6
     - core_clk
     - 1,710, true
     - 1,710, true
   * - 7
     - mac_clk
     - 1,196, true
     - 1,196, true

Loading the longest chain takes 1,723 shift cycles (17.23 us) at both levels.
The project's scan shift simulation passes through every chain of each
level's final netlist, with lengths and polarities equal in the netlist, the
simulation and the stitch record (``runs/scan_shift.txt`` and
``runs/bfr-fast/scan_shift.txt``, runs 038 and 041).

Replacing bfr by bfr-fast
~~~~~~~~~~~~~~~~~~~~~~~~~

``bfr-fast`` takes ``bfr``'s place where the chip runs the core at 1.28 GHz.
The top's floorplan, wiring, supply straps and keep-out stay as they are, and
software sees the same register map. The SoC changes the following:

- core_clk goes from 1.12 to 1.28 GHz, and the register bus from 560 to
  640 MHz. mac_clk stays at 640 MHz.
- The reset lengths in ns and the half-period budgets shorten as in the
  tables above. Every other budget keeps its value in ps, so it is a larger
  share of the shorter period.
- The block draws 3.54 mW more at TT on the workload (62.349 against
  58.805 mW) and 5.06 mA more on each rail, and its standby leakage rises from
  0.3136 to 0.4871 mW, within ``bfr-fast``'s own target of 0.50 mW (runs 038
  and 041).
  The chip's power, current and leakage budgets for the block change by that
  much. Its drop stays under 3%, so the top's share of the IR budget does not
  change.
- A segment takes the same 24,142 core_clk cycles on the workload (runs 038
  and 041),
  18.9 us at 1.28 GHz against 21.6 us at 1.12 GHz.
- Every view is ``bfr-fast``'s own: timing models, SDC files, netlist, SPEF,
  GDS, power summary and scan chain file. The clock arrival at the registers
  is 3.8 to 4.5 ps later on core_clk and 4.7 to 5.2 ps later on mac_clk (see
  Clock arrival and port timing), so the top's tree is balanced again.
- The test program takes the chains of ``bfr-fast``'s own scan chain file.
- The chip's masks are ``bfr-fast``'s, base layers included.

Tri-band chip: bfr-tri
----------------------

The three instances on the tri-band chip are one layout, ``bfr-tri``, so the
SoC gets one outline, one pin map and one set of views. An instance differs
from the others only by its place and orientation on the chip, and the rules
of section Common to both chips hold for each instance on its own.

Views and masks
~~~~~~~~~~~~~~~

``make LEVEL=bfr-tri views`` builds the views from the routed design in
``build/bfr-tri/final`` into ``build/bfr-tri/views``, and ``make LEVEL=bfr-tri
commit-views`` copies the abstract and timing models into ``views/bfr-tri/``.
The views of record are those of run 038. ``bfr-tri`` is laid out anew in
release 1.6, with masks of its own, and its base layers are recorded in its
committed base-layer digest.

Outline, pins and keep-out
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ``bfr-tri``
   * - die
     - 159.30 x 159.30 um (25,376.49 um2), core inset 2.16 um
   * - keep-out
     - x and y from 129.30 to 159.30 um
   * - signal pins
     - M4 on the west and east edges, M5 on the south edge, at ``bfr``'s
       offsets and in its order, the east edge at x = 159.30 um
   * - supply pins
     - seven M9 straps on each rail, from y = 2.15 to 157.15 um, centred at
       x = 16.16 + 21.6 n um (VDD) and x = 12.96 + 21.6 n um (VSS) for n = 0
       to 6; seven M8 straps of VDD and eight of VSS across the core
   * - routing inside the block
     - signals and clocks on M2 to M7, power on M5 to M9

The pins and budgets of section Pins and budgets by edge apply pin by pin, so
the three instances are wired as a ``bfr`` would be. The origin of a mirrored
copy is given in section Orientations.

Clocks and resets
~~~~~~~~~~~~~~~~~

The clocks are ``bfr``'s: core_clk at 892.857 ps (1.12 GHz), reg_clk at
1,785.7 ps (560 MHz, high 446.4 ps), mac_clk at 1,562.5 ps (640 MHz,
asynchronous), every clock at 10 ns in ``shift``. The register bus runs at
560 MHz.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - ``bfr-tri``
     - Port budget
   * - ``core_rst_n``
     - 4 core_clk cycles
     - 3.571 ns
     - 446.4 ps
   * - ``reg_rst_n``
     - 3 reg_clk cycles (6 core_clk cycles)
     - 5.357 ns
     - 892.9 ps
   * - ``mac_rst_n``
     - 4 mac_clk cycles, core_clk running
     - 6.250 ns
     - 781.25 ps

``reg_clk_en`` and the core_clk scan ports in ``func`` have 446.4 ps, ``irq``
892.9 ps and the mac_clk scan ports 781.25 ps, as for ``bfr``.

Power and IR drop
~~~~~~~~~~~~~~~~~

The figures are those of one instance. The chip's budgets count three.

.. list-table::
   :header-rows: 1

   * - Figure of one instance
     - ``bfr-tri``
   * - sign-off power at TT on the workload, estimate (of it the SRAMs)
     - 58.74 mW (38.69 mW); limit 64 mW
   * - current on VDD and on VSS at TT, estimate
     - 83.92 mA and 83.91 mA
   * - current of one M9 strap at TT, least and most, estimate
     - VDD 7.70 to 16.53 mA, VSS 7.53 to 16.47 mA
   * - worst static drop on VDD and on VSS at TT, estimate
     - 1.79% (12.50 mV) and 1.43% (10.00 mV)
   * - standard cells' standby leakage at SS, SLVT share
     - 0.3138 mW (limit 0.33 mW), 6.9%
   * - least macro clock lead at FF
     - 36.0 ps (corner-turn bank 4), against 30 ps

Power, rail and strap currents and both rails' drops are those of the committed
power summary (``views/bfr-tri/bfr_top_power.txt``), which ``make LEVEL=bfr-tri
power-summary`` builds from the level's own sign-off run on its final DEF and
which lists the current of each strap. It was built from run 038's sign-off
reports, and every ``make signoff`` holds it to the one that its run builds.
Leakage, SLVT share and the macro clock lead are run 038's. Every supply
figure rests on the SRAMs' typical-only views and
sign-off's stated SRAM current, so they are estimates.

Spare cells
~~~~~~~~~~~

``bfr-tri`` holds 528 spare cells (0.95% of the logic cells), in 48 groups of
eleven on a lattice of about 22.1 um, each group as in ``bfr``'s lattice: one
SDFHx1 scan flip-flop, TIEHIx1 and TIELOx1, two INVx1, two NAND2x1, two NOR2x1,
one AOI21x1 and one OAI21x1, tied and unchained in the same way. It has no
groups by the register block. The farthest row site lies 15.8 um from a group
(run 038). The spare list ``runs/bfr-tri/spares.tsv`` (run 038) gives every
spare's place and marks none as used.

Test program
~~~~~~~~~~~~

``bfr-tri`` has 13,209 scan flip-flops on its eight chains, and its scan chain
file names the 48 spare flip-flops as unchained.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length, polarity
   * - 0, 1, 2, 3, 4
     - core_clk
     - 1,716, true
   * - 5
     - core_clk
     - 1,722, true
   * - 6
     - core_clk
     - 1,711, inverted
   * - 7
     - mac_clk
     - 1,196, true

Loading the longest chain takes 1,722 shift cycles (17.22 us). The project's
scan shift simulation passes through every chain of the final netlist
(``runs/bfr-tri/scan_shift.txt``, run 038).

What each instance needs
~~~~~~~~~~~~~~~~~~~~~~~~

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
     - each from a register of its own domain, at least the minimum lengths
       above, and each shared as ARESETn with the partner of its interface
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - held at 0 (``test_mode``, ``scan_en``) in functional mode; eight chains
       shifted at 100 MHz on core_clk (chains 0 to 6) and mac_clk (chain 7),
       as the instance's scan chain file gives them
   * - VDD, VSS
     - every M9 strap joined along its length, 83.92 mA on VDD and 83.91 mA on
       VSS at TT on the workload (an estimate from the committed power
       summary, see Power and IR drop)
   * - the keep-out
     - the chip's process and thermal monitor placed in it, with its wiring
       on M1 to M4 through the keep-out's two outer edges, and a routing
       channel of the top along them

Not analysed
------------

- Only the functional and shift modes are constrained and signed off. No
  capture or at-speed test mode is timed.
- No test patterns were generated, so the fault coverage of the chains is
  unknown.
- Sign-off's power and drop are at the typical corner only, and no power or
  drop at SS or FF was analysed on release 1.6's layouts. Dynamic drop and
  current density were not analysed (the kit's LEF gives no current limits,
  and sign-off does not judge them).
- Sign-off times no crosstalk. The layout is repaired for it, and the
  project's own analysis times it with ``scan_en`` and ``test_mode`` free at
  the shift clocking, every register, gate and macro clock pin clocked
  (run 038, ``bfr-fast`` run 041, ``runs/crosstalk.txt`` and the levels' own
  copies):

  .. list-table::
     :header-rows: 1

     * - Crosstalk, setup at SS / hold at FF
       - ``bfr``
       - ``bfr-fast``
       - ``bfr-tri``
     * - ``func``
       - +31.7 / +10.6 ps
       - +20.2 / +8.1 ps
       - +27.7 / +10.0 ps
     * - ``shift``
       - +360.5 / +5.2 ps
       - +276.1 / +7.8 ps
       - +382.0 / +8.0 ps
     * - ``func`` at TT, setup / hold
       - +193.7 / +17.1 ps
       - +142.5 / +14.3 ps
       - +185.3 / +17.7 ps
     * - ``shift`` at TT, setup / hold
       - +538.2 / +13.8 ps
       - +446.8 / +13.8 ps
       - +550.1 / +17.2 ps

- The fakeram macros have typical-only Liberty views and no layout, so every
  figure that rests on them is an estimate, and their paths carry a 10%
  derate.
- Each Liberty model is compared with the routed block at its corner (views
  document, section Checks), and every level's models passed within 2 ps among
  the own checks of runs 038 and 041. At FF the largest difference is 0.56 ps
  at ``bfr-fast``, 0.38 ps at ``bfr`` and 0.59 ps at ``bfr-tri``, and the
  check missed the model written with two corners loaded at every level, as it
  must (runs 038 and 041). There is no flat timing of the block with the top's tree.
- The origins of mirrored copies (section Orientations) follow from the pin
  grid and the outlines. They have not been checked on a top.
- The top's routing to the monitor and the monitor's own needs are outside
  this analysis.
