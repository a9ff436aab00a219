Hand-off views
==============

The SoC top places ``bfr_top`` as a hard block, one instance for each radio.
It receives the block as the views below, all made from the routed and filled
design in the level's final folder (``build/bfr/final``) and the flow's
results, so that every view describes the same layout. No view is made from
an earlier stage. From release 1.4 the tri-band chip takes three instances of
the derivative ``bfr-tri``, whose views are built in the same way (section
Release 1.4).

Views
-----

``make views`` writes the views into ``build/bfr/views``. ``make
commit-views`` then copies the abstract and the three timing models into
``views/`` and writes ``views/manifest.tsv``, which gives every committed and
built file with its size, SHA-256 and the commit and make target of the run
that built it. Sign-off compares the committed abstract and models with the
built ones (``[[rebuilt]]`` in ``signoff/bfr.toml``), so a layout that changes
without new committed views fails there.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``bfr_top.gds``, ``bfr_top.def``
     - routed and filled layout, copies of the final ones
     - ``make final``
   * - ``bfr_top.lef``
     - abstract: size, pins, supply pins on M8 and M9, obstructions
     - ``flow/views/abstract.tcl``, ``flow/views/abstract.py``
   * - ``bfr_top_SS.lib``, ``bfr_top_TT.lib``, ``bfr_top_FF.lib``
     - timing model of mode ``func`` at each corner
     - ``flow/views/timing_model.tcl``, ``flow/views/insertion.py``
   * - ``bfr_top.v``
     - final netlist with the scan chains, without fill and tap cells
     - ``make final``
   * - ``bfr_top_rc0.spef``
     - extracted parasitics of the routed design
     - ``flow/views/extract.tcl``
   * - ``bfr_top_func.sdc``, ``bfr_top_shift.sdc``
     - constraints of each mode, as the timer read them
     - ``flow/views/write_sdc.tcl``
   * - ``bfr_top.scan``
     - scan chains in shift order
     - ``flow/views/scan_chains.py``
   * - ``bfr_top_power.txt``
     - power and static drop, current of each supply pin
     - ``flow/views/power_summary.py``
   * - ``manifest.tsv``
     - size, SHA-256 and run of each built view
     - ``flow/views/manifest.py``

``make views`` took about 22 minutes on run 013, most of it in sign-off's
power and ir checks, which run side by side (883 s and 1,078 s on 3 threads,
``SIGNOFF_CORES``). The timing models, abstract and parasitics take a few
minutes.

Abstract
--------

The abstract is 216.00 x 143.64 um. Its 281 signal pins are the routed design's
own pin shapes, on M4 on the west and east edges and on M5 on the south edge.
Each supply pin (``VDD``, ``VSS``) has its ten M9 straps, which are the block's
pins in the DEF, and its seven M8 straps, on which the top may also land.

Every layer that the layout uses is obstructed over the whole die, except that
M1 to M4 are left open over the 30 x 30 um keep-out at the northeast corner
(x from 186.00 to 216.00 um, y from 113.64 to 143.64 um). The process and
thermal monitor of the top goes there. The keep-out holds no cell and no shape
of M1 to M4, and the block's M5 to M9 wires and straps still cross it.

Timing models
-------------

Each model is written in a session of its own, in which only the libraries of
its corner are loaded, from the functional constraints less the
``set_driving_cell`` lines. A port driver in the constraints would be counted
into every arc of the model, and the top drives the ports itself.

The place-and-route tool times the inputs of a gate that share one net as
switching together, unless told otherwise. OpenSTA, in sign-off and in the
check below, times them one at a time, so the models' sessions do the same.
Timed together, the AO332x1 ``u_regs._0806_`` on the ``axil_arvalid`` path,
whose A1 and B1 are on one net, is 16.9 ps slower at SS for a falling output.

.. list-table::
   :header-rows: 1

   * - Model
     - Standard cells
     - SRAM macros
   * - ``bfr_top_SS.lib``
     - the kit's SS libraries (0.63 V, 100 C)
     - typical views, with a 10% derate
   * - ``bfr_top_TT.lib``
     - the kit's TT libraries (0.70 V, 25 C)
     - typical views, with a 10% derate
   * - ``bfr_top_FF.lib``
     - the kit's FF libraries (0.77 V, 0 C)
     - typical views, with a 10% derate

The platform gives the fakeram macros a typical view only, so that view is read
at every corner. Paths through the macros are therefore estimates at SS and FF.

The delay arcs to the outputs are given without derates, and the top's own 5%
derates apply to them as to any cell. The setup and hold arcs of the inputs
already carry the block's derates. The model has two clock pins. ``core_clk``
also carries the arcs of the register port, because reg_clk is made inside the
block from core_clk. These arcs are against the core_clk edge on which reg_clk
rises, and reg_clk rises only on every other edge, so the top must time the
register port with two core_clk cycles for setup (see the Clocks section of
the interface document).

The port budgets of the constraints count from the mean clock arrival at the
block's registers. The model's ``min_clock_tree_path`` and
``max_clock_tree_path`` are therefore set to the mean early and the mean late
arrival at the registers of each clock pin, at zero input slew, so that the
top's tree is balanced to the same point. The spread of the registers about
that mean is in the layout document.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS early, late
     - TT early, late
     - FF early, late
   * - core_clk (11,986 registers)
     - 182.7, 217.4 ps
     - 137.6, 162.8 ps
     - 112.8, 132.8 ps
   * - reg_clk, through core_clk (137 registers)
     - 179.4, 211.7 ps
     - 134.0, 157.5 ps
     - 108.6, 127.1 ps
   * - mac_clk (1,196 registers)
     - 164.4, 193.7 ps
     - 122.8, 143.8 ps
     - 99.2, 115.4 ps

The figures are those of run 013 (``work/bfr_top_*.insertion.tsv``). These
arrivals have no port driver, so they are shorter than those of the clock
table in the layout document, which include the BUFx4 driver of the
constraints.

Parasitics and constraints
--------------------------

The parasitics are extracted with OpenRCX and the kit's rules, one file for
each model in the rules. The ASAP7 rules hold one model, which sign-off also
uses at SS, TT and FF, so there is one file. The technology LEF gives no via
resistance, so vias count as shorts here, as in the flow's own extraction.

The constraint files are written by the timer after it has read
``constraints/bfr_func.sdc`` or ``constraints/bfr_shift.sdc`` on the routed
netlist at SS. The port delays in them refer to the register whose clock
arrival at SS lies nearest the mean, as the constraints choose it, and they
keep the drivers and loads of the specification.

Scan chains
-----------

``bfr_top.scan`` lists each of the eight chains as a block of lines:

.. code-block:: text

   chain 0
   clock core_clk
   length 1710
   polarity true
   scan_in scan_in[0]
   1 u_angle_decode.second_low_3[13]$_DFF_P_
   ...
   scan_out scan_out[0]
   end

Position 1 is the flip-flop next to ``scan_in``. Every flip-flop is an SDFH cell
(scan data at SI, output at QN), so every stage inverts, and ``polarity true``
means that ``scan_out`` gives back the values put in at ``scan_in``. Chains 0 to
6 shift on core_clk, chain 7 on mac_clk. The file is written from the stitch
record of the layout.

From release 1.2 the file ends with the spare flip-flops, which join no chain:

.. code-block:: text

   unchained spare flip-flops, clock and data tied low
   count 53
   spare_g0_0_flop
   ...
   end

The writer stops if a scan flip-flop of the final netlist is on no chain and
is not a spare, and the views' scan check compares the list with the netlist.

Power
-----

``bfr_top_power.txt`` is taken from sign-off's power and ir checks, run on the
same layout by ``make views``: the typical corner, mode ``func``, with the
activity of the bench's workload run simulated on the final netlist, and the
SRAMs at their Liberty power and the specification's 2.5 mW and 4 mW. Each rail
is fed over its M9 pins. The current of each supply pin is the current of the
M8 to M9 vias under its straps. On run 013 it gives 94.85 mW, 135.50 mA on
each rail and a worst drop of 2.29% on VDD and 2.40% on VSS (integration
notes, section Supply).

Checks
------

``make check-views`` holds each view to the design that it came from. Its
reports go to ``build/bfr/views/checks``, and the equivalence job to
``build/bfr/views/equivalence``.

.. list-table::
   :header-rows: 1

   * - Target
     - View
     - Check
   * - ``check-views-lef``
     - abstract
     - size equal to the DEF's die and the GDS's; every signal pin the DEF's
       shape, layer and direction, on the die edge; supply pins on M8 and M9
       with the DEF's M9 shapes; every pin shape drawn in the GDS; every drawn
       metal covered by an obstruction or a pin; no obstruction of M1 to M4 and
       no shape of M1 to M4 in the GDS inside the keep-out
   * - ``check-views-liberty``
     - timing models
     - each model, in a wrapper of the block's ports, against the routed
       netlist with the same parasitics at the same corner, both timed by
       OpenSTA: the setup and hold requirement of every input and the latest
       and earliest output arrival, within 2 ps of the block's figure either
       way; and the clock tree paths equal to the registers' mean arrival
   * - ``check-views-netlist``
     - final netlist
     - equivalence with the RTL, scan outputs apart and ``scan_en`` at 0
   * - ``check-views-scan``
     - scan chains
     - ``make scan-shift`` on the final netlist passes; each chain's ports and
       flip-flop order equal the order traced through the netlist; length and
       polarity equal those shifted in the simulation

Results on run 013 (views of commit 691ce5e):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - abstract
     - pass
     - 216.0 x 143.64 um, 281 signal pins, 17 shapes on each of VDD and VSS
   * - model at SS
     - pass
     - most pessimistic 0.48 ps (``scan_out[0]``, latest output), most
       optimistic 0.14 ps; setup of ``axil_arvalid`` 207.51 ps against the
       block's 207.42 ps
   * - model at TT
     - pass
     - most pessimistic 0.35 ps, most optimistic 0.14 ps
   * - model at FF
     - pass
     - most pessimistic 0.32 ps, most optimistic 0.11 ps
   * - final netlist
     - equivalent
     - proved in 46 s on 4 threads
   * - scan chains
     - pass
     - 13,170 of 13,170 flip-flops on the eight chains, 2,036 shift cycles,
       lengths and polarities equal in the netlist, the simulation and the
       stitch record

Before the models were written with inputs timed one at a time, the SS model
failed the check. Its setup arc of ``axil_arvalid`` was 16.34 ps above the
block's (223.76 ps against 207.42 ps), while the clock arrival at the
capturing register ``u_regs.axil_rdata[2]`` was the same in the model's
session and the block's (179.67 and 179.70 ps at SS). The data path differed
at one gate. The falling edge through ``u_regs._0806_`` took 82.01 ps in the
model's session and 65.07 ps in OpenSTA, because both A1 and B1 of that
AO332x1 hang on the net from ``rebuffer1047``. The rising edge differed by
5.6 ps, and the hold arcs of ``axil_awaddr[6]`` and ``axil_awaddr[7]`` and the
setup arc of ``axil_wdata[0]`` had the same cause. Those hold arcs had been
taken as a property of the model writer, and pessimism was allowed up to
12 ps for them. Every arc now agrees within 0.5 ps, so the check allows 2 ps
either way.

.. list-table::
   :header-rows: 1

   * - Model
     - Most pessimistic arc, run 013 models of commit 6cfb3e9
     - Most pessimistic arc, now
   * - SS
     - 16.34 ps (setup of ``axil_arvalid``), hold 8.48 ps (``axil_awaddr[6]``)
     - 0.48 ps (``scan_out[0]``), setup 0.44 ps, hold 0.04 ps
   * - TT
     - 10.52 ps (setup of ``axil_arvalid``)
     - 0.35 ps (``scan_out[2]``)
   * - FF
     - 7.16 ps (setup of ``axil_arvalid``)
     - 0.32 ps (``scan_out[3]``)

The abstract and the clock tree paths came out unchanged.

Each check was seen to fail on a bad input, given through the make variables
that name the view under test:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``check-views-lef``
     - ``CHECK_LEF``: the abstract with ``pc_axis_tdata[0]`` moved 1 um
       inside the die
     - miss: the pin is not on the edge, differs from the DEF and is not
       drawn in the GDS there
   * - ``check-views-liberty``
     - ``CHECK_LIB_DIR``: the FF model with every setup value of
       ``fb_axis_tdata[25]`` lowered by 10 ps
     - miss: 10.00 ps optimistic (model 4.10 ps, block 14.10 ps)
   * - ``check-views-liberty``
     - ``CHECK_LIB_DIR``: the SS model of commit 6cfb3e9, written with joint
       inputs
     - miss at 2 ps: six arcs, the largest the setup of ``axil_arvalid``,
       16.34 ps pessimistic
   * - ``check-views-liberty``
     - ``make check-views-liberty-mixed``: the FF model written in one
       session with the SS and FF libraries loaded as two corners
     - miss at every level: the clock tree paths' late insertion is the SS
       one; at ``bfr-fast`` also the setup of ``fb_axis_tvalid``, 7.23 ps
       optimistic (see below)
   * - ``check-views-netlist``
     - ``make check-views-netlist-bad``: the final netlist with input B of
       the NOR2 ``u_regs._1133_``, in the D cone of ``u_regs.axil_rvalid``,
       inverted
     - fail with a difference: ``axil_rvalid`` differs in frame 17 (exit 1),
       found in 212 s of the 540 s budget on release 1.2 (418 s on release
       1.0, with the synthesis hints)
   * - ``check-views-scan``
     - ``CHECK_SCAN``: the chain file with the second and third flip-flops of
       chain 0 swapped
     - miss: the order differs from the netlist at position 2

A flow that writes the views of several corners from one session can put
the slow corner's delays into the fast view. ``make check-views-liberty-mixed`` writes such an
FF model from ``checks/views/mixed_corner_model.tcl``, which is the model
writer's session with the SS and FF libraries loaded as two corners and the
model written with ``-corner FF``, and runs the model check on it. It passes
only where the check misses the model, and it is one of each level's own
checks. On release 1.5's layouts (run 034):

.. list-table::
   :header-rows: 1

   * - Level
     - Clock tree path, late (mixed session; own session)
     - Arcs beyond 2 ps
   * - ``bfr-fast``
     - core_clk 240.58 ps (148.21), mac_clk 181.63 ps (111.04)
     - setup of ``fb_axis_tvalid``: model 155.29 ps, block 162.52 ps,
       7.23 ps optimistic
   * - ``bfr``
     - core_clk 229.92 ps (140.62), mac_clk 192.18 ps (114.70)
     - none
   * - ``bfr-tri``
     - core_clk 227.54 ps (147.76), mac_clk 197.63 ps (122.69)
     - none

The registers' latest clock arrival in a session of two corners is the
latest over both, so the model states the SS insertion at FF, 71 to 92 ps
late, and a top balanced to it would clock the block's registers early. The
early insertion and every output arc stay those of FF. The setup path of
``fb_axis_tvalid`` at ``bfr-fast`` runs through three RVT XOR2x2 and XNOR2x2
gates of ``u_fb_ingress``, and the log of the mixed session says that it
leaves out the A-to-Y arcs of the FF libraries' RVT XOR2 and XNOR2 cells, so
that input's FF requirement comes out short. The models of record are written one corner a session and pass the
check within 0.5 ps.

``make check-views-netlist-bad`` writes the changed copy into
``build/bfr/views/bad_netlist`` and runs the netlist check on it in a folder
of its own there. It passes only where the check fails with a difference. A
proof that ends without a verdict fails it. The inverter sits between the
net ``u_regs._0575_`` and the gate, so ``axil_rvalid`` rises after the reset
with no read. The two lines of the run were::

  build/bfr/views/bad_netlist/bfr_top.v: input B of \u_regs._1133_ (NOR2x1_ASAP7_75t_R), net \u_regs._0575_, inverted in the D cone of \u_regs.axil_rvalid$_SDFF_PP0_
  bad netlist: exit 1, difference at axil_rvalid in frame 17, 418 s

The run was made twice on release 1.0, with the same result and time, 77% of
the budget. The checker first tried the synthesis hints on every compare
point, a stage that serves a proof, and ended it undecided with 54,091 points
open before its search found the difference (run record 019). The bad-netlist
run therefore goes without the hints. On release 1.2's netlist, where the
register's D input is now reached through the hold buffer ``hold6693``, which
the generator passes through, the run found the same difference in 212 s on
4 threads, 39% of the budget, with a whole sign-off running beside it::

  build/bfr/views/bad_netlist/bfr_top.v: input B of \u_regs._1166_ (NOR2x1_ASAP7_75t_R), net \u_regs._0582_, inverted in the D cone of \u_regs.axil_rvalid$_SDFF_PP0_
  bad netlist: exit 1, difference at axil_rvalid in frame 17, 212 s

The check names the inverter among its suspect cells but gives an input buffer of
``axil_araddr[2]`` first, and its waves (``difference.vcd``) are marked
incomplete, so it shows that a changed register cone is found, not where.
The tools' notes hold the checker's own lines. An earlier bad input, one AND2
of butterfly unit 1 replaced by an OR2, ended without a verdict within the
budget.

Views of another database
-------------------------

The same targets build, check and commit the views of another routed database,
such as that of an ECO, when it is named by these make variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Release 1.0
     - Meaning
   * - ``FINAL_DIR``
     - ``build/bfr/final``
     - final DEF, database, GDS, netlist and chain files
   * - ``VIEWS_DIR``
     - ``build/bfr/views``
     - built views, checks and the equivalence job
   * - ``COMMITTED_VIEWS_DIR``
     - ``views``
     - committed abstract, models and manifest
   * - ``VIEWS_RTL_DIR``
     - ``rtl``
     - folder of the RTL that the netlist is proved against
   * - ``VIEWS_DESIGN_JSON``
     - ``design.json``
     - design list whose files are taken from ``VIEWS_RTL_DIR``
   * - ``VIEWS_SIGNOFF_CONFIG``
     - ``signoff/bfr.toml``
     - sign-off configuration of the power and ir checks
   * - ``VIEWS_RUN``
     - ``run 013``
     - run named in the manifest

Only the flow's own final folder is built by ``make final``. Any other must
exist, and make stops where it does not, so the views of a missing database
are never built from release 1.0's files. The constraints stay those of
``constraints/``, and the equivalence job keeps the hints of release 1.0's
synthesis unless ``VIEWS_EQ_HINTS`` names others. The power and ir run goes to
``build/signoff/views_power_`` followed by the views folder's name.

Release 1.1
-----------

At release 1.1's commit (26cf622), the views of release 1.1 describe the ECO
design in ``build/eco1/final``; these targets are retired from the mainline
and that commit rebuilds them.
``make eco1-views VIEWS_RUN='run 016'`` builds them into ``build/eco1/views``
with the variables above, ``make eco1-check-views`` runs the same checks on
them (the netlist against the patched RTL in ``build/eco1/src/rtl``), and
``make eco1-commit-views`` copies the abstract and the models into
``views/eco1/`` with their manifest. The ECO's sign-off configuration compares
those copies with the views that ``make signoff`` builds.

For the SoC top the changes are these:

- The abstract is the same as release 1.0's, byte for byte, since the ECO kept
  every pin, the outline and the obstructions.
- The timing models are new, written from the ECO design with the same
  scripts. They were not compared arc by arc with release 1.0's models; each
  is checked against its own block as above.
- The scan file gives chain 2 three more flip-flops (1,713), and that chain
  now returns the complement of what is shifted in.
- The power and drop summary of run 016 gives 94.85 mW and a worst drop of
  2.29% on VDD and 2.40% on VSS, as for release 1.0.

Release 1.2
-----------

The views of release 1.2 are built by the same targets from release 1.2's
routed design (run 020) and committed in ``views/``, and every check above
passed on them in run 020. For the SoC top:

- The abstract is the same as release 1.1's, byte for byte, since release 1.2
  keeps every pin, the outline and the obstructions.
- The timing models are new, and each is checked against its own block.
- The scan file gives the chains in a new order and new lengths (registers of
  one clock gate stand together), and names the 53 spare flip-flops as
  unchained.
- The power and drop summary of run 020 gives a worst drop of 1.32% on VDD
  and VSS (release 1.1: 2.29% and 2.40%).

Release 1.3
-----------

The views of release 1.3 are built from ECO 2's routed design (run 023) by
``make eco2-views VIEWS_RUN='run 023'`` into ``build/eco2/views``, checked by
``make eco2-check-views`` (the netlist against the patched RTL in
``build/eco2/src/rtl``) and committed in ``views/eco2/`` by ``make
eco2-commit-views``. Every check above passed on them. For the SoC top:

- The abstract holds release 1.2's pins and obstructions. Only the order of
  the pins in the file differs, the supply pins first, because the ECO's
  database is read back from its DEF.
- The timing models are new, since four clock leaves gained a sink and 65
  nets were routed again.
- The scan file gives chain 2 with the four used spare flip-flops and names
  the 49 unused ones as unchained.
- The power and drop summary gives 58.88 mW and a worst drop of 1.32% on VDD
  and VSS, as for release 1.2.

The used spare flip-flops keep their spare names in the layout. For the
netlist's equivalence check, the copy that the checker reads gives each the
name that synthesis of the patched RTL gives its register, from the ECO's
list of used spares. With the spare names the checker found no partner for
the four registers and stopped undecided at its 540 s budget.

At release 1.4 the ECO's views and its make targets are retired from the
mainline with the rest of ECO 2, and release 1.3's commit (9b1c87f) rebuilds
them.

Release 1.4
-----------

Each level of release 1.4 has its own views, built from its own routed design
by the same targets with ``LEVEL`` set. The variables of section Views of
another database follow the level.

.. list-table::
   :header-rows: 1

   * - Level
     - Built by
     - Built into
     - Committed in
   * - ``bfr``
     - ``make views``
     - ``build/bfr/views``
     - ``views/``
   * - ``bfr-tri``
     - ``make LEVEL=bfr-tri views``
     - ``build/bfr-tri/views``
     - ``views/bfr-tri/``

``make check-views`` and ``make LEVEL=bfr-tri check-views`` run every check
above on the level's views, the netlist against the mainline RTL, which both
levels share. The check is one of each level's own checks in ``make
signoff``, and each level's sign-off configuration compares its committed
abstract and models with the ones that the run builds (``[[rebuilt]]`` in
``signoff/bfr.toml`` and ``signoff/bfr_tri.toml``). ``make commit-views``
with the same ``LEVEL`` copies them into the level's committed folder. The
power and drop summary of each level comes from sign-off's power and ir
checks with that level's configuration.

For the SoC top:

- The abstract of ``bfr`` keeps release 1.1's outline, pins and obstructions
  over the keep-out. Its timing models, netlist, parasitics, scan file and
  power summary are new, since the layout is new from synthesis.
- ``bfr-tri`` has an abstract of its own, 159.30 um square, with the 281
  signal pins of ``bfr`` at their offsets along each edge and M1 to M4 open
  over the keep-out (x and y from 129.30 to 159.30 um). The three instances
  on the tri-band chip take these views alike.
- Both scan files name the spare flip-flops as unchained. In ``bfr`` they
  include the eight of the groups by the register block.

The views of both levels were built from the layouts of run 026 (``make
views VIEWS_RUN='run 026'``) and passed ``check-views`` among each level's own
checks in run 027. Their power summaries give 58.79 mW and 1.18% and 1.30% of
drop on VDD and VSS for ``bfr``, and 59.03 mW, 1.80% and 1.43% for
``bfr-tri``, at TT on the workload.

Release 1.5
-----------

``bfr-fast`` has views of its own, built by ``make LEVEL=bfr-fast views`` into
``build/bfr-fast/views`` and committed in ``views/bfr-fast/`` by ``make
LEVEL=bfr-fast commit-views``. Its timing models are written from its own
functional constraints (core_clk at 781.25 ps), its SDC files are its own mode
files with the reference pins written out, and its power summary comes from
the workload run at 781.25 ps.

The faster grade takes ``bfr``'s place, so its abstract must keep ``bfr``'s
footprint. ``make LEVEL=bfr-fast abstract-footprint`` compares it with
``bfr``'s committed abstract (``checks/views/footprint.py``): macro name,
size, origin and class, and every pin's direction, use, layers and port
rectangles. Obstructions may differ. ``make LEVEL=bfr-fast
abstract-footprint-bad`` moves the port of ``pc_axis_tready`` by 0.144 um in
a copy and passes only when the check fails on that pin alone. Both are among
the level's own checks.

The views of ``bfr-fast`` were built from the layout of record of run 031
(``make LEVEL=bfr-fast views VIEWS_RUN='run 031'``). The abstract equals
``bfr``'s in its 283 pins and 315 port rectangles, and the power summary gives
62.52 mW, 89.31 mA on each rail and 1.36% and 1.32% of drop on VDD and VSS at
TT on the workload. ``bfr`` and ``bfr-tri`` keep release 1.4's views.
