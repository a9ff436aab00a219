Courante-BFR resampler: flow
============================

The block is built by OpenROAD-flow-scripts on the ASAP7 platform installed in
``$FLOW_HOME``, with the project's settings (``flow/config.mk``) and hook
scripts (``flow/*.tcl``). Synthesis runs outside the flow, and its netlist
enters the flow in place of the flow's own synthesis. Everything the flow
needs from the kit (cell lists, libraries, LEF, extraction rules) is read from
the installed platform at build time, and nothing of the kit is copied into
the repository. This is the group's first ASAP7 block, so the settings below
are meant to carry over to the next one, with the floorplan, pins and macros
redone for it.

The synthesis tool, the place-and-route tool, the simulator and the
equivalence checker are named, with their versions and the step that each
runs, in "Tools", the README of the ``tools/`` folder. Everything that names
them stays in that folder. The scripts in ``flow/``, ``checks/`` and
``constraints/`` use OpenROAD's commands and variables only.

Building the block
------------------

The build needs ``FLOW_HOME`` set, the four tools and ``signoff`` on the path,
``tclsh``, and Python 3 with NumPy. From a clean checkout:

.. code-block:: sh

   make tech
   make synth
   make place
   make route
   make finish
   make final

One RTL is laid out as three sign-off levels, chosen by ``LEVEL`` on every
target of the layout, the checks and the views. ``bfr`` and ``bfr-tri`` share
one synthesis at 1.12 GHz, and ``bfr-fast`` has its own at 1.28 GHz.

.. list-table::
   :header-rows: 1
   :widths: 16 18 30 36

   * - Level
     - Build folder
     - Flow settings
     - Sign-off configuration and reports
   * - ``bfr`` (default), the single-radio block
     - ``build/bfr``
     - ``flow/config.mk``
     - ``signoff/bfr.toml``, reports in ``runs/``, views in ``views/``
   * - ``bfr-tri``, the tri-band derivative
     - ``build/bfr-tri``
     - ``flow/config_tri.mk``, which includes ``config.mk`` and changes only
       the outline, utilization, macro placement, spare groups and wire RC
     - ``signoff/bfr_tri.toml`` (name ``bfr-tri``, limits
       ``bfr_tri.limits.toml``), reports in ``runs/bfr-tri/``, views in
       ``views/bfr-tri/``
   * - ``bfr-fast``, the faster grade of the single-radio block
     - ``build/bfr-fast``
     - ``flow/config_fast.mk``, which includes ``config.mk`` and changes only
       the constraints and the routed leakage recovery
     - ``signoff/bfr_fast.toml`` (name ``bfr-fast``, limits
       ``bfr_fast.limits.toml``, design description ``design_fast.json``),
       reports in ``runs/bfr-fast/``, views in ``views/bfr-fast/``

The technology set-up and synthesis of ``bfr`` and ``bfr-tri`` write
``build/bfr/tech`` and ``build/bfr/synth``, so ``make LEVEL=bfr-tri place``
lays out the same netlist as ``make place``. ``bfr-fast`` writes its own in
``build/bfr-fast``. The pictures of ``bfr-tri`` take the prefix ``tri_`` in
``doc/images``, and those of ``bfr-fast`` the prefix ``fast_``.

``make final`` copies the routed database, GDS, netlist, SPEF, SDC and scan
chain files into the level's ``final`` folder (``build/bfr/final``). The three
layouts took 8 to 15 minutes side by side in run 032. ``make views`` then
builds the hand-off views (views document).

``make signoff`` runs outside CI. It builds the technology set-up and both
syntheses, then the three levels side by side (``make signoff-bfr``,
``signoff-bfr-tri`` and ``signoff-bfr-fast``, each logged in
``build/signoff-<level>.log``). For each level it places, routes and finishes
the layout, builds the abstract and timing models that sign-off compares, runs
``signoff run`` with the level's configuration into ``build/signoff/<level>``,
and then the level's own checks (``make own-verdict``). The own checks are
judged against ``signoff/pending``, where the open items of ``bfr-tri`` carry
the key prefix ``tri-``, those of ``bfr-fast`` the prefix ``fast-`` and those
of ``bfr`` none. Each level's own checks include its base-layer digest check
(see Base-layer digests). The four-state simulation, the unit proofs and the
other checks of the RTL alone, which the three levels share, run with
``bfr``'s checks only. ``SIGNOFF_FLAGS=--record`` writes the run's figures to
``runs/signoff.csv``, and ``SIGNOFF_FLAGS=--release`` applies the release
bars. From a clean checkout the whole target took 2 h 40 min (run 033), the
own checks' netlist workloads taking most of the last 85 minutes. The three
sign-off runs and their own checks need most of the machine's memory, so only
one ``make signoff`` may run on a machine at a time (run 032).

``make ci`` runs what CI runs. It runs the bench, coverage and mutants through
``signoff run signoff/bfr.toml --only lock,design,bench,coverage,mutants``
(the bench of record, and the report delay bench as an extra bench of
coverage and mutants), and the reference model's self-tests. Then, at each
level (``make ci-flow``, ``ci-flow-tri`` and ``ci-flow-fast``), it runs
synthesis, the floorplan, scan replacement and placement, the checks of the
placed design (constraints, floorplan, pin order, scan chains, SLVT share),
the equivalence check of the placed netlist against the RTL, and ``signoff run
--early`` on the placed DEF with the level's configuration. On a clean clone
of the release commit it passed in 927 s (run 033).

Other targets, each for the level that ``LEVEL`` names:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - What it does
   * - ``make views VIEWS_RUN='run N'``
     - hand-off views of the routed design into the level's ``views`` folder
       (GDS, DEF, abstract, timing models at SS, TT and FF, netlist, SPEF, SDC
       of each mode, scan chains, power and IR summary, manifest)
   * - ``make check-views``, ``make check-views-liberty-mixed``
     - each view against the design it came from, and the timing-model check
       seen to miss an FF model written in one session with SS and FF loaded
   * - ``make commit-views``
     - copies the abstract and timing models into the level's committed
       ``views`` folder with their manifest
   * - ``make analyses``
     - the known risks, crosstalk, power, IR drop and layout pictures
   * - ``make margins-all``, ``make correlation``, ``make slvt-routed``,
       ``make utilization``
     - stage losses, estimates against extraction, SLVT share, utilization
       against the level's target
   * - ``make pin-order``, ``make pin-order-bad``
     - each edge's pin order against release 1.1's pins, and the check failing
       on a copy with ``fb_axis_tdata[0]`` and ``fb_axis_tdata[1]`` swapped
   * - ``make abstract-footprint``, ``make abstract-footprint-bad``
     - the level's abstract against ``bfr``'s footprint and pins, and the
       check failing on a copy with one pin moved
   * - ``make zone-budget``, ``make placed-paths``, ``make placed-ir``
     - the zone budget of the floorplan, the paths that the floorplan
       lengthens timed at placement, and static IR drop of the placed design
       (see Floorplan)
   * - ``make macro-access``, ``make macro-access-check``,
       ``make macro-access-bad``
     - each macro's accesses on the workload in the RTL and the routed
       netlist, the check that they are equal, and the check failing on a copy
       of the RTL whose bank read request also enables the next lane's bank
   * - ``make base-digest``, ``make base-digest-check``,
       ``make base-digest-bad``
     - the level's base-layer digest, written or checked, and the check
       failing on one cell moved
   * - ``make clock-report``, ``make hold-buffers``, ``make hold-margin``,
       ``make standby-leakage``, ``make spares-check``,
       ``make spares-register-bad``
     - macro clock leads at SS and FF, hold buffers, the hold margin against
       extraction, standby leakage at SS, spare cells, and the spare check
       failing when every spare flip-flop is taken
   * - ``make route-counts``
     - the level's global-route overflow and detailed-route violations, read
       from its own layout logs into ``runs/`` (the log lines go to the
       tools' excerpts); it fails on a missing log, line or count
   * - ``make macro-lead-gain``
     - the routed macro clock lead against the tree stage's estimate, bank by
       bank, into ``runs/macro_lead_gain.txt``
   * - ``make crosstalk-check``, ``make crosstalk-bad``,
       ``make crosstalk-limits-bad``
     - setup and hold with neighbours timed in both modes at SS, TT and FF
       against their limits, the shift analysis seen to fail with one gate
       unclocked, and the limits seen to fail on three bad tables
   * - ``make hold-margin-layouts``
     - the hold margin derived again over several layouts, each from its own
       stage databases, into ``runs/hold_margin_layouts.txt``
   * - ``make unit-equiv``, ``make unit-equiv-bad``
     - sequential proofs of the corner turn against release 1.2's and of the
       SRAM wrappers and profile store against release 1.1's, and the same
       proofs failing on a gate that drops one write
   * - ``make report-delay``, ``make report-delay-late``
     - the report delay bench, and the same bench failing on one more register
       in the store event's path
   * - ``make power-period-bad``
     - the power analysis seen to stop on a workload whose core period
       differs from the level's constraints
   * - ``make frozen-pins RELEASE11_ODB=...``
     - writes release 1.1's outline and pins from its final database, built at
       release 1.1's commit

Thread counts are pinned, because the results depend on them. The same RTL
and scripts synthesized to 48,296 cells on 4 threads and to 47,991 on 8 in one
rebuild of commit 92afdcd, and the layout then differs too. The Makefile
therefore fixes synthesis at 4 threads (``SYNTH_CORES``) and every layout
stage at 8 threads for ``bfr``, 6 for ``bfr-tri`` and 5 for ``bfr-fast``
(``LAYOUT_CORES``), whatever target calls them. ``NUM_CORES`` sets only the
threads of the checks and analyses (4 by default). At these counts the layout
repeats exactly on one machine, but not always from one machine to the next
(run 011), so every figure names the run that made it. The final DEFs of the
three levels came out the same on the machine that replaced run 031's
(runs 032 and 033).

Each layout stage saves its database in the level's ``orfs`` folder
(``build/bfr/orfs``). Each stage is redone when its inputs change in content:
``flow/restart.py`` compares the hooks and settings that each stage reads
(with the files that the level's settings include), the level's constraints
and the tools' floorplan hook with the stamps of the last run and removes the
first result of the first stage that changed, so the flow redoes that stage
and every later one. A new synthesized netlist deletes the level's ``orfs``
folder and starts the layout afresh, since the flow's make is told (with
``-o``) that its input never changes. Editing the constraints, the RTL or the
wire load therefore rebuilds from synthesis.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 30 38

   * - Stage
     - Target
     - Scripts
     - Work of the project's own
   * - technology set-up
     - ``make tech``
     - ``flow/tech_setup.tcl``
     - don't-use and clock cell lists from the installed kit
   * - synthesis
     - ``make synth``
     - the synthesis script in ``tools/``
     - netlist at the slow corner with the don't-use list, registers kept by
       name, at the level's core period
   * - floorplan
     - ``make floorplan``
     - ``die_area.tcl``, ``floorplan.tcl``, ``scan_swap.tcl``, ``macros.tcl``
       (``macros_tri.tcl``), ``pdn.tcl``
     - outline, keep-out, scan flip-flops, macros, power grid
   * - placement
     - ``make place``
     - ``scan_stitch.tcl``, ``pins.tcl``, ``spares.tcl``
     - scan chains after the first global placement, release 1.1's pins,
       spare cells before detailed placement
   * - clock tree
     - ``make cts``
     - ``pre_cts.tcl``, ``post_cts.tcl``, ``recovery.tcl``
     - SRAM clock gates hung early on the trunk, constraints read again,
       repair, leakage recovery
   * - global and detailed route
     - ``make route``
     - ``global_route.tcl``
     - repair on global-route parasitics, thresholds kept
   * - last repair and fill
     - ``make route``
     - ``eco.tcl``, ``recovery.tcl``
     - timing on extracted wires at both corners, and for ``bfr-fast`` a
       second leakage recovery
   * - final
     - ``make finish``, ``make final``
     - ``final_report.tcl``
     - M8 and M9 resistance for the drop analysis, GDS merge

Technology set-up
~~~~~~~~~~~~~~~~~

``flow/tech_setup.tcl`` reads the kit's ``config.mk`` and the slow Liberty
files of the three threshold voltages in use, and writes three files into
``build/bfr/tech``: ``tech.mk`` (``DONT_USE_CELLS`` and ``CTS_BUF_LIST``, which
the Makefile includes and passes to the flow), ``dont_use.txt`` (each pattern
with its source or reason, which synthesis reads) and ``clock_cells.txt``. The
lists only tighten the kit's. Every pattern of the platform stays in the list,
and each pattern that the project adds must match at least one cell of the
libraries, or the set-up stops.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Pattern
     - Source
     - Reason
   * - ``*x1p*_ASAP7*``, ``*xp*_ASAP7*``
     - platform
     - the platform's weak cells, kept out for pin access and congestion
   * - ``SDF*``, ``ICG*``
     - platform
     - scan flip-flops and clock gates, which enter the netlist only through
       the scan swap and the RTL's clock-gate wrapper, so repair cannot pick them
   * - ``DFFHQx4_ASAP7*``
     - project
     - the only flip-flop with a true output, and it has no scan twin
   * - ``DFFLQ*_ASAP7*``
     - project
     - falling-edge flip-flops, while every register of the design is rising-edge
   * - ``DFFASRHQN*_ASAP7*``
     - project
     - asynchronous set and reset, which no scan flip-flop has
   * - ``DHL*_ASAP7*``, ``DLL*_ASAP7*``
     - project
     - latches, which cannot be scanned

The clock tree takes the buffers of the first threshold voltage (LVT) that the
list leaves free, with a drive of 4 or more: BUFx4 to BUFx24 and the ``f``
variants, ten cells. The inverters of the same rule (CKINVDC and INV, x4 and
up) are listed in ``clock_cells.txt`` for reference, and the flow's tree
builder is given the buffers only.

The list reaches the flow on make's command line, where it replaces the
platform's own value, so a platform pattern missing from it would free those
cells in every stage without a message. After writing, the script therefore
reads back ``tech.mk`` and ``dont_use.txt`` and holds both to the don't-use list
of ``$FLOW_HOME/platforms/asap7/config.mk`` as make evaluates it, which is the
kit that every layout stage reads. A miss deletes the three files and stops
the build. The refusal was seen on a copy of the kit's ``config.mk`` without
``*xp*_ASAP7*`` (run record "Technology set-up: a platform pattern dropped
from the don't-use list")::

  tech_setup: the list drops the installed kit's *xp*_ASAP7* (flow), *xp*_ASAP7* (synthesis); nothing is left in build/flow_setup/after

On the installed kit the script reports
``606 cells, 9 don't-use patterns, 10 clock buffers, 13 clock inverters``.

Synthesis
~~~~~~~~~

The synthesis script reads the slow-corner Liberty of LVT, RVT and SLVT with
the SRAM views last, the technology and cell LEF, the don't-use list and the
level's flow constraints, and writes a flat netlist. Registers keep their
names and polarity, so that the equivalence check and sign-off's RTL check can
pair them, and the instantiated clock gates are kept as written. The units keep
their borders only to count cells by unit (``unit_counts.tsv``). The netlist
is copied into the flow as ``1_2_yosys.v``, and the flow's SDC copy only
sources the level's flow constraints, so that the clock tree stage can read
the original again.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Synthesis (run 031)
     - ``bfr`` and ``bfr-tri``
     - ``bfr-fast``
   * - design description, flow constraints
     - ``design.json``, ``constraints/bfr_flow.sdc``
     - ``design_fast.json``, ``constraints/bfr_fast_flow.sdc``, which sets the
       core period before the shared constraints
   * - core period
     - 892.857 ps
     - 781.25 ps
   * - cells
     - 48,290
     - 48,938 (13,189 registers)
   * - estimated setup slack with the tree
     - -31 ps
     - -4 ps (-81 ps with ideal clocks, latest path in the phase aligner's
       CORDIC)

Placement and repair close what synthesis estimates short: placement left
+21.8 ps at 8.9% SLVT for ``bfr`` and +3.7 ps at 11.7% SLVT for ``bfr-fast``
(run 031).

Synthesis times its netlist with a wire load by fanout
(``checks/wire_load/wire_load.tsv``), which ``make wire-load`` fits to the
estimated wires of the placed design and is the only target that replaces.
The table in use was fitted in commit fb8d3f6 to the placement of run 013a,
laid out with the OpenRCX layer RC and the crosstalk cures
(``runs/wire_load.txt``)::

  wire_load: fanout 1, 2, 4, 8, 16: 0.31, 0.47, 1.33, 2.50, 3.31 fF
  wire_load: total wire 37551 fF placed, 37774 fF by the table

Above fanout 47, where fewer than 30 nets give a mean, the load is 0.191 fF
plus 0.168 fF a sink. The three levels read the same table.

Floorplan
~~~~~~~~~

``die_area.tcl`` (``PRE_FLOORPLAN_TCL``) computes the outline from the
synthesized netlist: synthesized cells, 0.073 um2 of scan per flip-flop, five
hold buffers per SRAM input, 5% for the tree and repair, taps, macros and the
keep-out, at the level's utilization and aspect (``BFR_UTILIZATION``,
``BFR_ASPECT``). The derivation is that of the Floorplan section of the
specification. Once a level's outline is fixed (``BFR_DIE_WIDTH``,
``BFR_DIE_HEIGHT``), the script only prints its estimate beside it.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Floorplan
     - ``bfr``
     - ``bfr-fast``
     - ``bfr-tri``
   * - die
     - 216.00 x 143.64 um, fixed at RTL freeze
     - ``bfr``'s
     - 159.30 um square, fixed after the first placement and static IR
   * - utilization, target and routed (run 032)
     - 53 +/- 1%, 53.07%
     - 53 +/- 1%, 53.65%
     - 65 +/- 1%, 65.73%
   * - core inset, keep-out, power grid, layers
     - 2.16 um, 30 x 30 um at the northeast corner, grid below, M2 to M7
     - ``bfr``'s
     - ``bfr``'s, the grid laid over the new outline
   * - corner-turn columns (``macros.tcl``, ``macros_tri.tcl``)
     - two columns of four banks with a 20 um channel
     - ``bfr``'s
     - the same columns, column A 34 um east of the core's west edge
   * - profile store
     - a row on the south edge, a pin channel west of each bank
     - ``bfr``'s
     - a row on the south edge from column A's west edge, a 7 um pin channel
       west of each bank
   * - pins
     - release 1.1's, by layer, place and size
     - ``bfr``'s
     - release 1.1's order, each pin at its offset along its edge

The floorplans are those of the specification, sections Floorplan and
Floorplan of bfr-tri. ``floorplan.tcl`` (``POST_FLOORPLAN_TCL``) draws the
30 x 30 um keep-out at the northeast corner as a hard placement blockage with
routing obstructions on M1 to M4, and cuts the rows at its west edge, so that
rails and taps stop there. It then swaps the flip-flops for scan flip-flops
(see Placement and scan) and sources the place-and-route tool's own floorplan
hook from ``tools/``, which sets the crosstalk timing of the layout (see
Crosstalk).

``macros.tcl`` and ``macros_tri.tcl`` (``MACRO_PLACEMENT_TCL``) both source
``macro_banks.tcl``, which finds the twelve SRAMs by master and bank index,
snaps a place to the placement grid and places the two corner-turn columns
from the left edge of column A, hung from the top of the core. Buffer 0 is
mirrored (MY) and buffer 1 is in R0, so both columns face their pins into the
channel between them. The banks of a column stand one macro step (2.16 um)
apart, because abutted banks left the router no room beside the top pin of
the lower bank (run 005). ``macros_tri.tcl`` starts column A 34 um east of the
core's west edge, so the front end keeps the west zone. Macros are locked, so
the stock macro placer that runs after the hook finds nothing to place.

``pins.tcl`` (``PRE_IO_PLACEMENT_TCL``) places every signal pin with the layer,
place and size that it has in release 1.1, read from the generated outline and
pins of that release (``signoff/bfr_release11_pins.def``, written by
``flow/frozen_pins.tcl`` from release 1.1's final database with ``make
frozen-pins RELEASE11_ODB=...``), so that the SoC floorplan does not change.
It stops if an entry cannot be read or if the count differs from the design's
signal ports, and the stock pin placer then has nothing left to move. The MAC
stream stays on the west edge, the precoder stream on the east edge below the
keep-out, and the rest on the south edge west of the profile store, on M4 on
the west and east edges and on M5 on the south edge. Sign-off's ``frozen``
check holds ``bfr`` and ``bfr-fast`` to the same file. In an outline other
than release 1.1's, a pin keeps its offset from the south-west end of its
edge: a pin on the east edge moves with that edge, and the west and south
pins keep their coordinates. ``make pin-order`` holds each edge of the placed
or routed design to release 1.1's order (``checks/pin_order.py``), and ``make
pin-order-bad`` swaps ``fb_axis_tdata[0]`` and ``fb_axis_tdata[1]`` in a copy
and passes only when the check fails on the west edge.

A new outline is fixed once, after the level's first placement and static IR
and before its first full route:

1. Leave ``BFR_DIE_WIDTH`` and ``BFR_DIE_HEIGHT`` empty in the level's
   settings, so that ``die_area.tcl`` sizes the die from the netlist at
   ``BFR_UTILIZATION`` and ``BFR_ASPECT``. The floorplan check fails while
   no outline is fixed.
2. Run ``make LEVEL=<level> place``, then ``zone-budget``, ``placed-paths``,
   ``picture`` and ``placed-ir`` on it. Every zone must stay under 70%.
3. Run ``make placed-ir`` on ``bfr``'s placement too. The placed analysis
   times placement wires and is pessimistic against the routed one, so only
   the ratio of the two levels' drops is used: it scales ``bfr``'s sign-off
   drop, and the result must stay under the 3% limit.
4. Write the outline into the level's settings and a goal on
   ``die_area_um2`` into its sign-off configuration, a window of 0.02 um2
   around the fixed area.

For ``bfr-tri`` this gave 159.30 um square (run 026, figures in the
specification, section Outline of bfr-tri). The outline does not change after
that.

Power grid
~~~~~~~~~~

``pdn.tcl`` (``PDN_TCL``) replaces the platform's grid, which ends on M6.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width, spacing, pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018, rails at 0.54
     - standard cell rails
   * - M5
     - vertical
     - 0.12, 0.072, 5.4
     - core mesh
   * - M6
     - horizontal
     - 0.288, 0.096, 5.4
     - core mesh
   * - M7
     - vertical
     - 0.544, 0.48, 21.6
     - joins M6 to M8
   * - M8
     - horizontal
     - 1.6, 1.6, 21.6
     - top mesh
   * - M9
     - vertical
     - 1.6, 1.6, 21.6
     - top mesh and the block's supply pins
   * - M5 over each SRAM
     - vertical
     - 0.12, 0.072, 2.7
     - reaches the macros' M4 supply pins

M6 and M8 are both horizontal, so without the sparse M7 straps the top mesh
would have no crossing with the core mesh. The via arrays from M6 up are given
a cut pitch (0.078 um from M6 to M8, 0.114 um from M8 to M9), because the
default arrays break the deck's cut spacing. The M7 straps take their tracks
from signal routing on M7.

Placement and scan
~~~~~~~~~~~~~~~~~~

The place-and-route tool has no scan insertion of its own, so scan is made by
two database scripts. ``scan_swap.tcl`` (from ``floorplan.tcl``) replaces every
flip-flop by the SDFH scan flip-flop of the same drive and threshold voltage,
ties its SE pin to ``scan_en``, and loops its SI pin to its own output until
the chains exist. The swap happens before placement, so that the placer and
the timing see the real cells. ``scan_stitch.tcl``
(``POST_GLOBAL_PLACE_SKIP_IO_TCL``) runs after the first global placement,
when locations are known, and stitches eight chains: chains 0 to 6 on core_clk
(reg_clk and the gated branches count as core_clk) and chain 7 on mac_clk, the
split that the constraints give the scan ports. Each chain runs up the west
half of its column and back down the east half, so both of its ends lie near
the south edge with the scan pins. Within each half, the flip-flops behind one
clock gate stay together: the gates' groups follow a serpentine of their
centres, and each group a serpentine of its own. A link between two clock
branches meets hold only by the skew between them. Ungrouped, 2,067 of the
2,210 chain links that needed hold buffers joined two branches, and grouping
cut the hold buffers that the repair added at the clock tree and global route
stages from 1,410 and 1,215 to 631 and 446 (run 020). A synchronizer's first
stage is always followed by its own second stage, so that no chain ends on
it. The order is written to ``scan_chains.tsv`` and the figures to
``scan_chain_summary.tsv``. The SDFH cell has only an inverting output, so a
chain of odd length returns the complement of what was shifted in. The
chains of each level are given in the layout document.

Global placement is timing- and routability-driven at a density of 0.62 at
every level. The stock resizing and detailed placement follow.

Spare cells
~~~~~~~~~~~

``spares.tcl`` (``PRE_DETAIL_PLACE_TCL``) adds spare cells for metal-only ECOs
after the last global placement, so that the detailed placement legalizes
them and the scan stitching, which ran before, never sees them. Groups stand
on a lattice of about 25 um over the core: 9 x 6 points at 23.5 x 23.2 um in
``bfr`` and ``bfr-fast`` and 7 x 7 points at 22.1 um in ``bfr-tri``. A point
inside a macro, its halo or the keep-out moves to the nearest free spot within
half a step or is dropped, and the script adds a group where a row site is
left more than 20 um from every group, or stops. Each group holds eleven cells
stacked three rows high: one SDFHx1 scan flip-flop, TIEHIx1 and TIELOx1, two
INVx1, two NAND2x1, two NOR2x1, one AOI21x1 and one OAI21x1 (x1 because the
don't-use list bars the smaller sizes). NAND2 and AOI21 inputs are tied high
and the others low, and outputs are left open. The gates, ties and tie nets are
dont_touch, so no repair removes or resizes them. The flip-flop is not,
because the tree builder stops on a dont_touch sink. Its clock, D, SE and SI
are tied low, so the tree skips it and it joins no chain. Every spare has the
prefix ``spare_g<row>_<col>_``, by which the scan checks leave the spare
flip-flops out, and ``make spares`` lists them by group (``spares.tsv``). An
ECO names the spares that it uses in ``USED_SPARES``, and the scan checks and
the clock pin count then take the used flip-flops as ordinary ones
(verification plan, section Spare flip-flops). No spare is used in the
layouts of record of release 1.5.

``bfr`` and ``bfr-fast`` also get spare flip-flops by the register block,
because a metal-only ECO that adds registers there needs a free flip-flop
within 20 um of a leaf pin of its clock, and the lattice alone left none
there once ECO 2 had taken the nearest ones. ``BFR_SPARE_REGISTER_CLOCKS`` in
``flow/config.mk`` names the clocks: reg_clk, taken as the output of the clock
gate ``u_reset_ctrl.u_reg_clk_gate.u_icg``, and core_clk. For each, the script
takes the register block's registers whose clock pin is on that clock
ungated, and places a group of four SDFHx1 flip-flops and a TIELOx1 at the
nearest free place to the median of their places, within 20 um, or stops.
The groups take the name of their lattice cell with the letter ``y`` (reg_clk)
or ``z`` (core_clk). ``bfr-tri`` leaves the variable empty and has no such
groups.

``make spares-check`` lists the spares of the routed design by group into the
level's ``spares.tsv`` and fails unless the share of spares and the reach of
the groups meet the specification (section Spare cells) and every spare gate
is still dont_touch. For ``bfr`` and ``bfr-fast`` it also counts the free
spare flip-flops within 20 um of the register block's reg_clk leaf pins and of
its ungated core_clk leaf pins, and fails on fewer than four of either. ``make
spares-register-bad`` marks every spare flip-flop as taken, as an ECO would,
and passes only when the check fails with no free flip-flop by the reg_clk
leaf pins.

.. list-table::
   :header-rows: 1

   * - Spare cells of the routed design (run 032)
     - ``bfr``
     - ``bfr-fast``
     - ``bfr-tri``
   * - share of the standard cells
     - 1.07%
     - 1.05% (593 cells)
     - 0.95%
   * - spare flip-flops
     - 61
     - 61
     - 48
   * - farthest row site from a group
     - 18.4 um
     - 18.5 um
     - 15.8 um
   * - free flip-flops within 20 um of the register block's reg_clk and
       ungated core_clk leaf pins
     - 10 and 11
     - 10 and 10
     - no such groups

Clock tree
~~~~~~~~~~

Each SRAM's clock pin is driven by a clock gate of its own (the SRAM wrapper of
the RTL), which passes only the edges of an access. The tree builder would
clock these gates with the registers, so that the macro pins arrived after
the registers that drive their inputs, and hold repair would pad every macro
input. ``pre_cts.tcl`` therefore takes each SRAM's gate, never the macro pin,
off the tree, and stops if a macro pin is not behind its gate. It also
estimates clock wires with the M5 RC, since the tree's trunks route on the
upper layers and the platform's clock estimate overstates the insertion
delay. The stock tree builder then builds the trees from the ten clock buffers
of the technology set-up.

``post_cts.tcl`` schedules the macro clock early. Each gate is placed 3 um
west of its macro's clock pin and hung by a drive buffer of its own
(``BFR_MACRO_CLOCK_BUFFER``, BUFx12f) on a trunk net of the register tree, the
nets from the root down through buffers and ahead of every gate. The buffer
takes the place on the line to its gate where the macro pin times earliest,
trying 0.2, 0.35 and 0.5 of the way. Each buffer moved along its line loads
the root net of the others, so while a macro is short of
``BFR_MACRO_CLOCK_LEAD_MIN`` after that, every buffer goes through its line
again with the others in place, from its tap to 0.8 of the way, up to three
times. Release 1.6's ``bfr-tri`` needed two such passes, from 22.3 to 27.3 ps
at corner-turn bank 0 (run 038).
Of the trunk nets whose predicted pin arrival leaves the macro pin
``BFR_MACRO_CLOCK_LEAD`` (45 ps) ahead of the earliest of its input registers
at the fast corner, the latest is taken. The delay from trunk to pin is first
taken as 30 ps plus 0.4 ps a micron and then fitted to what was measured, and
a gate that lands short of its lead is hung again, up to four rounds. The hook
stops if a macro pin is not behind its gate or leads its input registers by
less than ``BFR_MACRO_CLOCK_LEAD_MIN`` (25.5 ps) at the fast corner. The guard
is below the routed target of 30 ps (``make clock-report``), because the
routed lead comes out over the tree stage's estimate, by 4.5 to 13.4 ps on the
48 banks of four layouts (``make macro-lead-gain``,
``runs/macro_lead_gain.txt``). A lead of 25.5 ps at the tree stage routes to
at least 30 ps at the least gain seen, and ``make clock-report`` holds every
routed lead to 30 ps. The input paths of a macro are one register and a wire,
so they pay the lead in setup, and the read paths gain it.

.. list-table::
   :header-rows: 1

   * - Least macro clock lead at FF
     - ``bfr``
     - ``bfr-fast``
     - ``bfr-tri``
   * - tree stage (``runs/macro_lead_gain.txt``, runs 026 and 031)
     - 35.3 ps
     - 44.5 ps
     - 26.0 ps
   * - routed (``make clock-report``, run 032)
     - 40.9 ps
     - 55.5 ps
     - 34.6 ps

The hook then removes the port delays, sets ``::clock_tree_built`` and reads
the level's flow constraints again, so that port delays count from the mean
clock arrival of the built tree rather than from the ideal edge. Read before
the tree, every input kept a delay of 0 from the ideal edge while the
registers were 130 to 160 ps late, and hold repair added 1,273 buffers where
195 were needed (run 003). The stock repair of the stage is skipped
(``SKIP_CTS_REPAIR_TIMING``) for the same reason, and the hook runs it after
the constraints.

Leakage recovery (``flow/recovery.tcl``) follows the repair. Cells with slack
to spare move to the next slower threshold voltage, SLVT to LVT and LVT to
RVT, from the largest slack down and one step at a time. A step stays only
while the cell's own slack, the worst of every path through it, keeps the
clock-tree stage's margin (``BFR_RECOVERY_MARGIN``, 35 ps, see Stage margins)
on estimated wires. A last pass takes back every move on a path whose
endpoint fell under the margin, or under its slack before recovery where that
was less, and on the other loads of that path's nets. The cells of the clock
network (every cell that drives a clock net or a clock pin) are held, so that
the tree and the macro clock schedule stay as built. Global route keeps every
threshold voltage, as the stage margins assume. Only ``bfr-fast`` recovers
again, once, on the routed design (see Last repair).

Crosstalk
~~~~~~~~~

Every layout step from the floorplan on times each net with its switching
neighbours, from the coupling capacitance of the wire estimate or extraction
and the timing windows of the neighbours, and repairs the nets that they slow
or speed up. The floorplan hook in ``tools/`` sets this in the database, so
every later stage reads it. The timing adds the neighbours' coupling and
nothing else: the late and early factors stay at one, the tool's fitted terms
are off, and the other layout steps that the same setting would turn on keep
the stock flow's behaviour.

Sign-off times plain tables, and a layout repaired on plain tables alone met
sign-off but failed by 28.4 ps of setup at SS and 11.9 ps of hold at FF once
its neighbours were timed (commit 92afdcd, run 013). The layouts of record
keep setup at SS and hold at FF with neighbours timed in both modes (analysis
of the routed design, section Crosstalk in both modes). The scripts that
report sign-off's figures from these databases (stage margins, correlation,
clock arrivals, the analyses and the timing models) source the plain-timing
hook of ``tools/``, which turns the setting off for their session, so they time
plain tables as sign-off does. The neighbours' timing makes the layout about
three times longer (see Run time).

Repair
~~~~~~

Timing is repaired by the stock steps of the floorplan, placement and global
route stages and by the clock tree hook, setup at the slow corner and hold at
both corners once the tree exists. Setup repair aims 20 ps above zero
(``SETUP_SLACK_MARGIN``), because the fitted wire estimates sit slightly on the
optimistic side of extraction: with a margin of 0 the routed design kept
3.7 ps, with 20 it kept 22.6 ps (run 008).

Hold repair aims 5 ps above the 8 ps hold uncertainty (``HOLD_SLACK_MARGIN``).
The margin is derived from the spread of hold slack against extraction, as
the setup margins are, by ``make hold-margin``: the hold slack that each stage's
repair timed, with the neighbours' share, is compared with the routed design
timed as sign-off times it. The repair at global route times every endpoint
again after the clock tree's, so the margin covers its loss alone. The margin
is the largest loss of the endpoints under 30 ps at global route, plus the
spread of that loss between layouts, rounded up to 5 ps. The neighbours' share
stays in the timing, so the margin is paid once.

Every stage loads the SS and FF libraries in one session. In such a session
the place-and-route tool leaves out the FF libraries' A-to-Y arcs of four RVT
cells (XOR2x1, XOR2x2, XNOR2x1 and XNOR2x2), so the stages' FF hold figures do
not time those arcs with their FF tables. ``make hold-margin`` loads both
corners in one session too. Sign-off loads one corner a session and times
them.

``make corner-hold`` measures what that costs. It times the clock tree, global
route and routed databases of the level in three sessions each (SS and FF
together as the stages load them, FF alone and SS alone, with the flow's
constraints, wire estimates and extraction), compares the routed FF hold of the
two kinds of session endpoint by endpoint, finds the endpoints whose worst
hold path passes through one of those cells, and derives the margin again
from the one-corner sessions. It fails when a session cannot load its
libraries or finds none of the cells, when a table line does not parse, when
the FF-alone session shows an endpoint under the routed hold target (0 ps,
the last repair's) or when the margin derived from one corner a session
exceeds ``HOLD_SLACK_MARGIN``. It is one of each level's own checks, and
``corner-hold-bad`` fails it on a library folder without the FF libraries, a
cell that the design does not hold and a table line cut short. On release
1.5's layouts (run 036, on run 035's databases):

.. list-table::
   :header-rows: 1

   * - Routed, FF, flow's crosstalk aim
     - ``bfr``
     - ``bfr-fast``
     - ``bfr-tri``
   * - worst hold, SS and FF loaded / FF alone
     - 10.38 / 10.38 ps
     - 4.40 / 5.69 ps
     - 10.38 / 10.38 ps
   * - endpoints whose worst FF-alone hold path passes through one of the
       cells (instances of them)
     - 467 (885)
     - 465 (1,011)
     - 462 (884)
   * - largest difference on those endpoints (SS and FF less FF alone)
     - +8.02 ps
     - +9.51 ps
     - +9.20 ps
   * - worst FF-alone hold of those endpoints
     - 31.16 ps
     - 30.68 ps
     - 24.68 ps
   * - margin derived, SS and FF loaded / one corner a session
     - 5 / 5 ps
     - 5 / 5 ps
     - 5 / 5 ps

The two-corner session reads those endpoints up to 9.5 ps better than the FF
libraries do, but at every stage they keep at least 17.6 ps with FF alone
(``bfr-tri``'s clock tree stage; 24.7 ps routed), far above the repair's
5 ps, so no hold repair is decided by those arcs, and the worst hold of each
level is the same endpoint in both sessions. The derived margin stays 5 ps at
every level, and no endpoint is under the routed target with FF alone, so the
flow of the next layout keeps its sessions and margin. ``make corner-hold`` in
each ``make signoff`` shows it again for every new layout.

The other endpoints differ between the sessions too, from -4.08 to +8.26 ps at
FF (``bfr-tri``), and at ``bfr-fast`` and ``bfr-tri`` even the SS figures move,
by up to 16.7 ps on output ports. The constraints pick each clock's reference
pin for the port budgets from the clock arrivals of the session, and with SS
and FF loaded the core_clk reference is another register pin than with either
alone (read at ``bfr-tri``). These differences were not traced endpoint by
endpoint. The ports keep at least 25.7 ps of hold and the scan enable's
endpoints at least 23.0 ps, in every session and at every stage (tables of
run 036).

``make hold-margin-layouts`` derives the margin over several layouts at once.
Each layout is named by ``HOLD_LAYOUTS`` with its stage databases
(``HOLD_RESULTS_<layout>``) and its commit, and the report
(``runs/hold_margin_layouts.txt``) gives each layout's commit and the SHA-256
of its final DEF. The spread is measured there, as the difference between the
largest and the least worst loss of the layouts. ``make hold-margin`` on one
layout takes 1.1 ps for it (``HOLD_SPREAD_PS``), the spread measured over the
five layouts below. Both rules fail when the derived margin exceeds
``HOLD_SLACK_MARGIN``. Over five layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - Endpoints under 30 ps at global route (FF)
     - Worst loss into the routed design (FF)
   * - release 1.0 (336c631, run 013, rebuilt in run 018)
     - 14,904
     - 2.22 ps
   * - release 1.2 (80bbef6, run 020, rebuilt in run 022)
     - 14,090
     - 1.17 ps
   * - ``bfr`` (2177449, run 026)
     - 13,895
     - 1.81 ps
   * - ``bfr-tri`` (2177449, run 026, its own RC fit)
     - 13,841
     - 1.62 ps
   * - ``bfr-fast`` (61b228a, run 031)
     - 14,215
     - 1.15 ps

No endpoint loses hold at SS at global route in any of them. The loss spreads
by 1.07 ps between layouts (release 1.0 against ``bfr-fast``), so a single
layout's derivation takes 1.1 ps. With the largest loss of 2.22 ps that stands
for 3.29 ps, which rounds up to 5 ps, so the configured 5 ps holds with
1.71 ps to spare. A further layout can lose more: of three layouts of ``bfr``
timed on the way to run 026, one lost 3.50 ps, and beside releases 1.0 and 1.2
it gave a spread of 2.33 ps and a derived margin of 10 ps (run record of the
hold margin).

Repair at global route keeps every cell on its threshold voltage
(``global_route.tcl``, ``PRE_GLOBAL_ROUTE_TCL``). Left free, it moved cells of
paths that had met to slower thresholds for leakage and took up to 43 ps from
endpoints that the clock tree stage had closed, more than that stage's margin.

.. list-table::
   :header-rows: 1

   * - Hold buffers of the routed design (``make hold-buffers``, run 032)
     - ``bfr``
     - ``bfr-fast``
     - ``bfr-tri``
   * - on scan inputs
     - 624
     - 574
     - 569
   * - on logic
     - 304
     - 260
     - 323
   * - on register data
     - 248
     - 256
     - 271
   * - on SRAM inputs
     - 0
     - 1
     - 68
   * - on logic and scan inputs together, and scan enable
     - 3
     - 3
     - 9
   * - in all (limit 2,000)
     - 1,179
     - 1,094
     - 1,240

The SRAM inputs need almost none, because each macro clock pin leads its
input registers (see Clock tree).

Last repair
~~~~~~~~~~~

``eco.tcl`` (``PRE_FILLCELL_TCL``) extracts the routed wires with the kit's
OpenRCX rules, reads them at both corners and times setup at SS and hold at SS
and FF. When all three are met it changes nothing. Otherwise it repairs setup
and then hold with no margin, since the timing is now on extracted wires,
reroutes only the nets whose pins changed or moved, and extracts and times the
result again. Like every layout step it times with the neighbours. The repair
branch was tried on a copy of a routed database with the setup uncertainty
raised to 60 ps: from -10.4 ps it resized 54 cells, added 12 hold buffers,
rerouted 29 nets without a router marker and ended at +0.2 ps (run 009).

For a level that sets ``BFR_ROUTED_RECOVERY_MARGIN``, which only ``bfr-fast``
does, the hook then runs the leakage recovery of the clock tree stage again on
the routed and extracted design, with two bounds:

- every endpoint keeps 5 ps under the flow's crosstalk aim
  (``BFR_ROUTED_RECOVERY_MARGIN``), since sign-off extracts with the same
  rules;
- every endpoint under 200 ps loses at most 15 ps to the recovery
  (``BFR_ROUTED_RECOVERY_LOSS``), so that the stage from global route, in
  which routing alone loses about 10 ps, keeps its 25 ps margin.

The recovery is needed because the tree stage keeps 35 ps on estimated wires,
which left ``bfr-fast`` with 0.504 mW of standby leakage against its target of
0.50 mW while 5,750 of its 7,763 SLVT cells had 40 ps or more on extracted
wires. Without the loss bound it took 37.1 ps from one endpoint between global
route and the routed design, where routing alone lost 9.7 ps (run 031). On the
layout of record (run 041), the recovery leaves 0.4871 mW::

    eco: threshold voltages before recovery L 12777 R 40828 SL 8430, 902 clock cells held
    eco: recovery moved 4635 cells, took 1221 back, worst setup 3.3 ps
    eco: threshold voltages after recovery L 13060 R 42545 SL 6430

A swap between threshold voltages keeps the cell's footprint and pins, so
the routed wires stay and only the GDS is new. Cells of the clock network are
never swapped, so the macro clock schedule stays as the tree stage built it.
Fill cells are placed after the hook.

Final
~~~~~

``final_report.tcl`` (``PRE_FINAL_REPORT_TCL``) gives M8 and M9 a resistance
(8.4e-3 and 8.9e-3, the extraction rules' values). The platform gives them
none, which stops the flow's drop analysis. The stock final stage then writes
the database, netlist, SPEF and DEF, and KLayout merges the GDS. The fakeram
macros have no layout, so their cells are empty in the GDS.

Base-layer digests
------------------

No ECO flow is built at the current commit. The two ECOs of the project's
history were folded into the RTL and bench. Their patches, scripts, make rules
and sign-off configurations stay in ``eco/report_interrupt/`` (ECO 1) and
``eco/stored_slot/`` (ECO 2), each under the paths it had at its release's
commit (26cf622 and 9b1c87f), where it runs; make and CI don't read them. What the flow keeps
for a later metal-only ECO is the spare cells of every layout (see Spare
cells), the ``USED_SPARES`` list that the scan and clock-pin checks read, and
a digest of each level's base layers, which ``make signoff`` checks.

A metal-only ECO changes only the metal and via layers of a released layout,
so it must start from the base layers as they were released. Routed databases
are not committed, and ``make signoff`` rebuilds each level from source. A
rebuild with another kit, other tools or another generated set-up can place
cells differently, and an ECO's ``[frozen]`` table compares the ECO only with
that rebuild (review findings S2 and T5). The placement of each level's final
database of record is therefore kept as a digest:

.. list-table::
   :header-rows: 1

   * - Level
     - Digest
     - Written from
     - Instances
   * - ``bfr``
     - ``signoff/bfr_base.digest``
     - run 026 (final DEF ``22bf8611...``)
     - 137,425
   * - ``bfr-fast``
     - ``signoff/bfr_fast_base.digest``
     - run 031 (final DEF ``1be76ea2...``)
     - 138,147
   * - ``bfr-tri``
     - ``signoff/bfr_tri_base.digest``
     - run 026 (final DEF ``fcfac0da...``)
     - 118,495

Each is written by ``make base-digest`` with the level's ``LEVEL``. Each
level's own checks in ``make signoff`` include ``base-digest-check`` and
``base-digest-bad``, so a rebuild that differs from its digest fails the
sign-off of that level, and a later ECO starts only from released base
layers. Runs 032 and 033 rebuilt all three levels and passed every digest
check. A missing digest file is an error, so the check fails without one.

``flow/base_digest.tcl`` reads a final database in the place-and-route tool
and writes one line for every instance, fill, decap, taps, spares and macros
included: name, master, x and y of the placed corner in database units,
orientation and placement status, sorted by name. It also writes the rows and
the technology and libraries that the database holds, which are named after
the LEF files that the flow read. ``checks/base_digest.py`` builds the digest
from these three files. The full list stays in the level's ``base_digest``
folder (``build/bfr/base_digest``), and the committed digest holds the
following lines (55 to 61 kB). Its header names the level and the
make rule that wrote it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Lines
     - Content
   * - ``version``
     - versions of the place-and-route and synthesis tools, which the make
       include in ``tools/`` reads from the installed tools, and the flow
       scripts' commit. The installed flow scripts carry no commit or version
       file, so a SHA-256 over their ``scripts`` folder and ``Makefile`` stands
       for one.
   * - ``kit``
     - SHA-256 of the technology LEF, the cell LEFs and the macro LEFs that the
       database names, and of the platform's ``config.mk``
   * - ``dbu``, ``instances``, ``rows``, ``row_definitions``, ``bands``
     - database unit, instance count, row count, a SHA-256 over the row
       definitions and the number of row bands
   * - ``master``
     - number of instances of each master
   * - ``row``
     - one row band (the rows with the same bottom and top), numbered from 0
       at the bottom as the flow numbers its rows: bottom, top, the number of
       instances whose placed corner lies in the band, and the SHA-256 of their
       lines
   * - ``list``
     - SHA-256 of the whole list

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - Work
   * - ``make base-digest``
     - writes the digest of ``$(FINAL_DIR)/bfr_top.odb`` into the committed
       file. This is the only way the file is made.
   * - ``make base-digest-check``
     - compares ``$(FINAL_DIR)/bfr_top.odb`` with the committed digest
   * - ``make base-digest-bad``
     - moves the first placed logic cell by name one site to the right in a
       copy of the database, and passes only when the check fails on that
       cell's row and nothing else

The check prints every version, kit file, master and row band that differs
(the first 20 masters and 20 bands, then their count), the hash of the whole
list, and a summary, and then exits 1. A version or kit file that differs
fails the check on its own, because the ECO would then start from a database
of other tools or another kit. A list, row or library file that cannot be
parsed, a version that cannot be read and a LEF file that cannot be found
fail it too.

The check was also seen to fail on a changed version of the place-and-route
tool alone and on one changed macro LEF alone (release history).

The digest covers the placement of instances only. Wires, vias, the power
grid and pins are metal, which an ECO's ``[frozen]`` table and its layer count
cover. The Liberty files are not hashed, so a change in them is seen only
through the placement that it changes. The versions are read from the tools
installed when the check runs, which in ``make signoff`` are the tools that
rebuilt the database, and not from the database itself.

Wire RC
-------

Every stage estimates wires with the per-layer RC of the level
(``LAYER_PARASITICS_FILE``), in place of the platform's ``setRC.tcl``, which
was fitted to other designs. ``bfr`` and ``bfr-fast`` read
``flow/layer_rc.tcl``, fitted to OpenRCX extraction, which sign-off runs, of
the routed ``bfr`` of run 012. ``bfr-tri`` reads ``flow/layer_rc_tri.tcl``,
fitted to the extraction of its own routed design (run 026), because the
specification asks for an RC fit to its own extraction where ``bfr``'s misses.
Resistance is in ohm/um and capacitance in fF/um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Fitted R, ``bfr``
     - Fitted C, ``bfr``
     - Fitted C, ``bfr-tri``
     - Platform R
     - Platform C
   * - M1
     - 70.42
     - 0 (held)
     - 0 (held)
     - 70.42
     - 0
   * - M2
     - 29.72
     - 0.1430
     - 0.1411
     - 46.23
     - 0.1845
   * - M3
     - 31.28
     - 0.1324
     - 0.1391
     - 36.33
     - 0.1540
   * - M4
     - 18.03
     - 0.1376
     - 0.1347
     - 20.31
     - 0.1894
   * - M5
     - 18.98
     - 0.1252
     - 0.1262
     - 19.30
     - 0.1716
   * - M6
     - 11.88
     - 0.1327
     - 0.1345
     - 11.86
     - 0.1761
   * - M7
     - 12.51
     - 0.1383
     - 0.1419
     - 12.53
     - 0.1470
   * - signal wire (routed mix)
     - 36.64
     - 0.1337
     - 0.1349
     - 32.32
     - 0.1733
   * - clock wire (routed mix)
     - 49.05
     - 0.1340
     - 0.1351
     - 51.40
     - 0.1445

The two fits differ by at most 5.1% in capacitance (M3) and 0.1% in
resistance, except the clock wire's routed mix (46.96 ohm/um for ``bfr-tri``).
Vias V1 to V6 were fitted within 2% of the platform's values. M1 carries no
signal wire (signals route on M2 to M7), so it keeps the platform's values.
The capacitance that the fit gives is lower than the platform's on every
layer, most on M4 to M6.

``make correlation`` estimates each net from global routes with the level's
fitted RC and compares it with OpenRCX extraction of the routed result. It
holds the worst 500 endpoint slacks to 30 ps, every net over 20 um to an
estimate and global route to its stage margin. ``make
correlation-capacitance`` judges the capacitance share from the same tables,
after checking that they come from the final DEF judged:

.. list-table::
   :header-rows: 1

   * - Correlation (run 038, ``bfr-fast`` run 041)
     - ``bfr``
     - ``bfr-fast``
     - ``bfr-tri``
   * - nets over 20 um within 10% of their capacitance (target 95%)
     - 57.9% of 4,499
     - 59.7% of 4,460
     - 63.7% of 4,926
   * - worst 500 endpoint slacks within 30 ps, estimate less extraction
     - 500 of 500, -11.7 to +11.3 ps
     - 500 of 500, -4.5 to +23.9 ps
     - 500 of 500, -6.8 to +6.0 ps

The capacitance share is missed at every level and stands as an open item
(``correlation-capacitance``, ``fast-correlation-capacitance``,
``tri-correlation-capacitance``). Even routed lengths with the routed density
of each net reach only 64.7%, 67.1% and 67.3% (``correlation_attempts.txt`` of each
level), so the rest is the exact shape of the neighbours, which no estimate
before detailed routing has.

The best estimates tried reach 66.9%, 69.1% and 68.0% (attempt 3 of the same
reports). They scale the flow's estimate of each net by a factor fitted to
extraction, from the global-route usage of the gcells that the net crosses,
its pins and via stacks per micron, and its share of M2 and M3. The flow does
not use them, because the place-and-route tool's estimator takes one
resistance and capacitance per layer and corner (``set_layer_rc``,
``set_wire_rc``) and applies them to the layer lengths of each global route
(``estimate_parasitics -global_routing``). A factor for each net would reach
the timing only as written parasitics, read in place of the estimate before
the repair at global route, which changes what the global-route stage reads
and with it every released layout. The factors are also fitted to the
extraction of the same routed design that they are judged on, so a flow would
have to carry them over from an earlier layout, which was not tried, and at
about 70% they would still miss the 95%. The correlation check therefore
reports the flow's own estimate, the fitted per-layer RC on the global routes,
with the attempts beside it. The tool's own estimate from the kit's extraction
rules (attempt 1, about 44%) can take separate factors for lone and crowded
wires, and these were not tried.

To fit the RC to another block:

1. Build it to GDS with the platform's RC, by pointing ``LAYER_PARASITICS_FILE``
   at ``$(PLATFORM_DIR)/setRC.tcl``.
2. Run ``make rc-fit``. It extracts the routed database with the kit's OpenRCX
   rules, reads each net's length per layer and vias from the DEF, and fits
   per-layer resistance and capacitance and per-via resistance by least squares
   of the relative error over the nets of 20 um and more. Layers with less than
   0.5% of the wire length keep the platform's values. The signal and clock
   wire RC are the routed layer mix of those nets. The fit fails when fewer
   than 1,000 nets match between DEF and SPEF, when a routed net has no
   parasitics, or when a value comes out zero or negative. Its report goes to
   ``runs/rc_fit.txt`` and the new file to ``build/ownchecks/rc_fit``.
3. Run ``make layer-rc`` to copy the fit over ``flow/layer_rc.tcl``, and
   commit it with the run that made it. Fit the wire load of synthesis again
   on the new placement (``make wire-load``, see Synthesis). Only this target replaces the flow's
   file, so a sign-off run leaves the committed inputs alone.
4. Build the layout again from the floorplan (``make flow-clean_floorplan``,
   then the layout targets), since every stage reads the file, and run
   ``make correlation``, which compares the estimate from global routes with
   extraction of the routed design.

Stage margins
-------------

Each stage has a setup margin, the slack that the worst 500 endpoints of that
stage may lose by the next one. The margins stand in the Makefile
(``SYNTH_MARGIN_PS``, ``PLACE_MARGIN_PS``, ``CTS_MARGIN_PS`` and
``GLOBAL_ROUTE_MARGIN_PS``), and the correlation check holds global route to
the same margin. ``make margins-all`` measures every pair and fails on any
miss, and ``make margins``, ``make margins-cts`` and ``make margins-route``
measure them one at a time. Each stage's database is timed at SS on plain
tables, as sign-off reads them, with the parasitics of that stage: the wire
load by fanout for the synthesized netlist, placement estimates for placement
and the tree, global routes for global route, and the final SPEF for the
routed design. A loss below zero is a gain.

``bfr`` and ``bfr-tri`` take the flow's first margins, derived from the losses
of runs 009 to 015 in the specification, section Timing. ``bfr-fast`` has
margins of its own, derived by the same rule from its three layouts of
run 031, which are one layout up to global route and differ only in the
routed recovery: the worst loss plus the spread of 11.5 ps, rounded up to a
multiple of 5 ps, at least 5 ps, and never above ``bfr``'s margin, so that its
budgets are at least as tight. The unbounded routed recovery of run 031's
second layout (37.1 ps from global route) is not counted, since the loss bound
removed its cause.

.. list-table::
   :header-rows: 1

   * - Stage, into the next
     - Margin, ``bfr`` and ``bfr-tri``
     - Margin, ``bfr-fast``
     - Rule for ``bfr-fast`` (worst loss in run 031)
   * - synthesis
     - 55 ps
     - 5 ps
     - floor of 5 ps (-22.6 ps)
   * - placement
     - 60 ps
     - 15 ps
     - 15 ps (0.2 ps)
   * - clock tree
     - 35 ps
     - 35 ps
     - 35 ps (22.5 ps)
   * - global route
     - 25 ps
     - 25 ps
     - 35 ps, held to ``bfr``'s 25 ps (9.7 ps without routed recovery,
       18.7 ps with it bounded at 10 ps)

Every loss of the layouts of record is within its margin (run 038 for ``bfr``
and ``bfr-tri``, run 041 for ``bfr-fast``, ``stage_margins.txt`` of each
level):

.. list-table::
   :header-rows: 1

   * - Worst loss of the worst 500 (runs 038 and 041)
     - ``bfr``
     - ``bfr-fast``
     - ``bfr-tri``
   * - synthesis to placement
     - 2.6 ps
     - -12.0 ps
     - 31.2 ps
   * - placement to clock tree
     - 21.4 ps
     - -1.4 ps
     - 29.5 ps
   * - clock tree to global route
     - 18.1 ps
     - 14.7 ps
     - 15.1 ps
   * - global route to routed design
     - 11.0 ps
     - 21.0 ps
     - 11.7 ps

.. list-table::
   :header-rows: 1

   * - Worst slack of each stage at SS (runs 038 and 041)
     - ``bfr``
     - ``bfr-fast``
     - ``bfr-tri``
   * - synthesis (wire load)
     - -91.2 ps
     - -139.1 ps
     - -91.2 ps
   * - placement
     - +30.2 ps
     - +8.5 ps
     - +3.4 ps
   * - clock tree
     - +80.9 ps
     - +64.1 ps
     - +69.4 ps
   * - global route
     - +81.3 ps
     - +57.6 ps
     - +65.4 ps
   * - routed
     - +75.3 ps
     - +58.5 ps
     - +60.5 ps

Synthesis times with the wire load, so it does not overstate the slack of the
placed design, and its worst 500 endpoints gain at the median into placement
(57.0, 93.7 and 53.2 ps), where repair closes what synthesis misses.

Settings that differ from the stock flow
----------------------------------------

The stock values are those of the ASAP7 platform's ``config.mk`` or, where it
sets none, of the flow's defaults.

.. list-table::
   :header-rows: 1
   :widths: 26 16 20 38

   * - Setting
     - Stock
     - Project
     - Reason
   * - ``ASAP7_USE_VT``
     - RVT
     - LVT RVT SLVT
     - 1.12 and 1.28 GHz at SS need the faster cells, within the
       specification's SLVT cap of 28% (routed ``bfr`` 6.8%, ``bfr-tri`` 6.9%,
       ``bfr-fast`` 10.7%, run 032). LVT comes first, so flip-flops, clock
       buffers, ties, taps and fill are LVT
   * - ``CORNER``
     - BC
     - WC
     - a step that reads one corner reads the slow one
   * - ``CORNERS``, ``SLOW_LIB_FILES``, ``FAST_LIB_FILES``
     - one corner
     - slow and fast, macros' views in both
     - setup is repaired at SS and hold at SS and FF
   * - ``ADDITIONAL_LEFS``, ``ADDITIONAL_LIBS``
     - none
     - the two fakeram macros
     - the SRAMs
   * - ``DONT_USE_CELLS``
     - platform's four patterns
     - nine patterns
     - see Technology set-up
   * - ``CTS_BUF_LIST``
     - chosen by the tree builder
     - ten LVT buffers
     - see Technology set-up
   * - ``LAYER_PARASITICS_FILE``
     - platform ``setRC.tcl``
     - ``flow/layer_rc.tcl``, ``flow/layer_rc_tri.tcl`` for ``bfr-tri``
     - see Wire RC
   * - ``PRE_FLOORPLAN_TCL``
     - outline from ``CORE_UTILIZATION``
     - ``die_area.tcl``
     - outline derived from the netlist, fixed at RTL freeze (``bfr``,
       ``bfr-fast``) and after the first placement (``bfr-tri``)
   * - ``POST_FLOORPLAN_TCL``
     - none
     - ``floorplan.tcl``
     - keep-out, rows cut at it, scan swap
   * - ``MACRO_PLACEMENT_TCL``
     - automatic macro placement
     - ``macros.tcl``, ``macros_tri.tcl`` for ``bfr-tri``
     - corner-turn columns and profile store row by query
   * - ``MACRO_PLACE_HALO``
     - 10 10
     - 2 2
     - equal to the rows' halo. It has no effect, because the macros are
       locked before the macro placer runs
   * - ``PRE_IO_PLACEMENT_TCL``
     - pins anywhere
     - ``pins.tcl``
     - release 1.1's pins from ``BFR_PINS_DEF``, at their offsets along each
       edge
   * - ``PRE_DETAIL_PLACE_TCL``
     - none
     - ``spares.tcl``
     - spare cells
   * - ``PDN_TCL``
     - grid on M1, M2, M5 and M6
     - ``pdn.tcl``
     - grid to M9, supply pins on M9, SRAM grid
   * - ``PLACE_DENSITY``
     - 0.60
     - 0.62
     - no run records why it was raised. Lowered to 0.56 (run 012), it gave
       no gain in routed slack, so it stays. For ``bfr-tri``, 0.70 kept the
       units in their zones but left the top corner-turn bank's clock under
       the tree stage's lead guard, so it keeps 0.62 too (run 026)
   * - ``POST_GLOBAL_PLACE_SKIP_IO_TCL``
     - none
     - ``scan_stitch.tcl``
     - scan chains by location, grouped by clock gate
   * - ``PRE_CTS_TCL``, ``POST_CTS_TCL``
     - none
     - ``pre_cts.tcl``, ``post_cts.tcl``
     - SRAM clock gates on the trunk (``BFR_MACRO_CLOCK_*``), clock wire RC,
       constraints read again, leakage recovery (``BFR_RECOVERY_MARGIN``)
   * - ``SKIP_CTS_REPAIR_TIMING``
     - 0
     - 1
     - repair only after the constraints are read again
   * - ``PRE_GLOBAL_ROUTE_TCL``
     - none
     - ``global_route.tcl``
     - repair at global route keeps threshold voltages (``SKIP_VT_SWAP``)
   * - ``SETUP_SLACK_MARGIN``
     - 0
     - 20 ps
     - see Repair
   * - ``HOLD_SLACK_MARGIN``
     - 0
     - 5 ps
     - see Repair
   * - ``PRE_FILLCELL_TCL``
     - none
     - ``eco.tcl``
     - last repair on extracted wires, and for ``bfr-fast`` leakage recovery
       (``BFR_ROUTED_RECOVERY_*``)
   * - ``PRE_FINAL_REPORT_TCL``
     - none
     - ``final_report.tcl``
     - M8 and M9 resistance
   * - ``SDC_FILE``, and the SDC copy of the flow
     - the synthesis SDC
     - ``constraints/bfr_flow.sdc``, ``constraints/bfr_fast_flow.sdc`` for
       ``bfr-fast``, sourced
     - the original must stay readable after the tree (``BFR_SDC_FILE``)
   * - synthesis
     - the flow's own
     - the netlist of the synthesis tool, passed with ``-o``
     - see Synthesis
   * - the place-and-route tool's floorplan hook (in ``tools/``)
     - plain tables
     - neighbours' coupling timed and cured from the floorplan on
     - see Crosstalk
   * - synthesis wire load (``checks/wire_load/wire_load.tsv``)
     - none
     - mean wire by fanout of the placed design
     - see Synthesis

``MIN_ROUTING_LAYER`` (M2), ``MAX_ROUTING_LAYER`` (M7), ``MACRO_ROWS_HALO_X``
and ``_Y`` (2 um), ``GPL_TIMING_DRIVEN`` and ``GPL_ROUTABILITY_DRIVEN`` (1)
keep their stock values. They stand in ``flow/config.mk`` because the floorplan
check reads the routing layers from it. The ``BFR_`` variables are the
project's own and feed the hooks.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Settings of the other levels
     - ``flow/config_tri.mk`` (``bfr-tri``)
     - ``flow/config_fast.mk`` (``bfr-fast``)
   * - outline
     - ``BFR_UTILIZATION`` 65, ``BFR_ASPECT`` 1.0, ``BFR_DIE_WIDTH`` and
       ``BFR_DIE_HEIGHT`` 159.30
     - ``bfr``'s
   * - macros
     - ``MACRO_PLACEMENT_TCL`` ``macros_tri.tcl``
     - ``bfr``'s
   * - spare groups by the register block
     - none (``BFR_SPARE_REGISTER_CLOCKS`` empty)
     - ``bfr``'s
   * - wire RC
     - ``LAYER_PARASITICS_FILE`` ``flow/layer_rc_tri.tcl``
     - ``bfr``'s
   * - constraints
     - ``bfr``'s
     - ``SDC_FILE`` and ``BFR_SDC_FILE`` ``constraints/bfr_fast_flow.sdc``
   * - routed leakage recovery
     - none
     - ``BFR_ROUTED_RECOVERY_MARGIN`` 5, ``BFR_ROUTED_RECOVERY_LOSS`` 15

Every other value is that of ``flow/config.mk``.

Run time
--------

Wall time of each stage of ``bfr`` in run 013 (release 1.0's layout, the
last run whose stages were timed one by one), with synthesis on 4 threads and
the layout on 8, from the flow's logs. The synthesis log gives no time. By the
times of its files, it took about 25 s.

.. list-table::
   :header-rows: 1

   * - Stage (run 013)
     - Wall time
     - Peak memory
   * - netlist into the database (1_synth)
     - 1.9 s
     - 0.5 GB
   * - floorplan, outline, keep-out, scan swap (2_1)
     - 8.0 s
     - 0.8 GB
   * - macros, taps, power grid (2_2 to 2_4)
     - 6.2 s
     - 0.5 GB
   * - first global placement and scan stitching (3_1)
     - 5.9 s
     - 0.6 GB
   * - pins (3_2)
     - 1.8 s
     - 0.5 GB
   * - global placement (3_3)
     - 32.5 s
     - 1.2 GB
   * - resizing (3_4)
     - 15.1 s
     - 1.1 GB
   * - detailed placement (3_5)
     - 13.2 s
     - 1.0 GB
   * - clock tree and repair (4_1)
     - 45.5 s
     - 1.6 GB
   * - global route and repair (5_1)
     - 22.8 s
     - 1.5 GB
   * - detailed route (5_2)
     - 13.5 s
     - 1.6 GB
   * - last repair and fill (5_3)
     - 5.9 s
     - 1.1 GB
   * - final database, report, GDS merge (6_1, 6_report)
     - 29.8 s
     - 1.3 GB
   * - layout in all
     - 202 s
     -

Timing the neighbours in every repair makes global placement, the clock tree
and global route two and a half to four times longer (the layout took 65 s
without it, commit 92afdcd, on another machine). In run 032 the three layouts
took 8 to 15 minutes side by side, each on its pinned thread count.

Sign-off takes far longer than the layout. In run 033 the whole ``make
signoff`` ran from 03:39 to 06:19, the three sign-off runs, side by side with
four jobs each, finished between 05:00 and 05:06, and the own checks took the
rest. The gate-level runs are the longest check of sign-off (``gatesim``
4,048 to 6,030 s a level in run 032).
