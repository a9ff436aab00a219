Hand-off views
==============

The SoC top places ``bfr_top`` as a hard block. The single-radio chip takes
one instance of ``bfr`` (1.12 GHz) or of its faster grade ``bfr-fast``
(1.28 GHz, in ``bfr``'s outline and pins), and the tri-band chip three
instances of ``bfr-tri``. Each level hands over the views below, all made from
its own routed and filled design in its final folder (``build/LEVEL/final``)
and from the flow's results, so that every view of a level describes the same
layout. No view is made from an earlier stage.

Views
-----

``make views`` writes a level's views into its views folder, and ``make
commit-views`` copies the abstract and the three timing models into the
level's committed folder and writes its ``manifest.tsv``. ``make
commit-power-summary POWER_RUN='run NNN'`` copies the power summary there and
adds its row to that manifest. The manifest gives every
committed and built file with its size, SHA-256 and the commit and make target
of the run that built it. ``LEVEL`` selects the level in every target below.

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
     - scan chains in shift order, and the unchained spare flip-flops
     - ``flow/views/scan_chains.py``
   * - ``bfr_top_power.txt``
     - power, each rail's current and worst static drop, the current of each
       M9 strap; committed
     - ``flow/views/power_summary.py`` (``make power-summary``)
   * - ``manifest.tsv``
     - size, SHA-256 and run of each built view
     - ``flow/views/manifest.py``

.. list-table::
   :header-rows: 1

   * - Level
     - ``bfr``
     - ``bfr-tri``
     - ``bfr-fast``
   * - built by
     - ``make views``
     - ``make LEVEL=bfr-tri views``
     - ``make LEVEL=bfr-fast views``
   * - built into
     - ``build/bfr/views``
     - ``build/bfr-tri/views``
     - ``build/bfr-fast/views``
   * - committed in
     - ``views/``
     - ``views/bfr-tri/``
     - ``views/bfr-fast/``
   * - committed views made from
     - the layout of run 038
     - the layout of run 038
     - the layout of run 041
   * - constraints of the models and SDC files (core_clk)
     - ``bfr_func.sdc``, ``bfr_shift.sdc`` (892.857 ps)
     - ``bfr_func.sdc``, ``bfr_shift.sdc`` (892.857 ps)
     - ``bfr_fast_func.sdc``, ``bfr_fast_shift.sdc`` (781.25 ps)
   * - committed power summary made from
     - run 038's sign-off reports
     - run 038's sign-off reports
     - run 041's sign-off reports
   * - sign-off configuration of the power summary and the rebuilt check
     - ``signoff/bfr.toml``
     - ``signoff/bfr_tri.toml``
     - ``signoff/bfr_fast.toml``

Each level's sign-off configuration compares its committed abstract and models
with the ones that the run builds (``[[rebuilt]]``), so a layout that changes
without new committed views fails sign-off. In run 038 each level's sign-off
failed this check alone, against release 1.5.2's committed views, and the
views that run 038 built from the new layouts were then committed in their
place. Run 041 did the same for ``bfr-fast``'s layout of release 1.7. The
committed abstract of ``bfr-fast`` is byte for byte that of ``bfr`` (the same
SHA-256 in both manifests).

``make views`` took about 22 minutes on release 1.0's layout (run 013), most
of it in a power and ir run of sign-off of its own (883 s and 1,078 s on 3
threads). Since release 1.5.2 the power summary is read from the level's own
sign-off run instead, so ``make views`` needs that run's reports
(``build/signoff/LEVEL``) and stops without them. The timing models, abstract
and parasitics take a few minutes. No later run record gives the time.

Abstract
--------

The signal pins are the routed design's own pin shapes, on M4 on the west and
east edges and on M5 on the south edge. Each supply pin (``VDD``, ``VSS``)
holds its M9 straps, which are the block's pins in the DEF, and its M8
straps, on which the top may also land.

Every layer that the layout uses is obstructed over the whole die, except that
M1 to M4 are left open over the 30 x 30 um keep-out at the northeast corner.
The process and thermal monitor of the top goes there. The keep-out holds no
cell and no shape of M1 to M4, and the block's M5 to M9 wires and straps still
cross it.

.. list-table::
   :header-rows: 1

   * - Abstract
     - ``bfr``, ``bfr-fast``
     - ``bfr-tri``
   * - size
     - 216.00 x 143.64 um
     - 159.30 x 159.30 um
   * - pins
     - 281 signal pins and ``VDD``, ``VSS`` (283 pins, 315 port rectangles)
     - the 281 signal pins of ``bfr`` at their offsets along each edge, and
       ``VDD``, ``VSS``
   * - supply straps
     - ten on M9 and seven on M8 for each rail
     - seven on M9 for each rail, seven on M8 for ``VDD`` and eight for
       ``VSS``
   * - keep-out, open on M1 to M4
     - x from 186.00 to 216.00 um, y from 113.64 to 143.64 um
     - x and y from 129.30 to 159.30 um

The pin and strap counts are those of the committed abstracts (views of
runs 038 and 041). The three ``bfr-tri`` instances on the tri-band chip take one
abstract. ``bfr-fast`` takes ``bfr``'s place, so its abstract must keep
``bfr``'s footprint (section Checks).

Timing models
-------------

Each model is written in a session of its own, in which only the libraries of
its corner are loaded, from the level's functional constraints less the
``set_driving_cell`` lines. A port driver in the constraints would be counted
into every arc of the model, and the top drives the ports itself. A session
with two corners loaded gives a wrong fast model (section Checks).

The place-and-route tool times the inputs of a gate that share one net as
switching together, unless told otherwise. OpenSTA, in sign-off and in the
model check, times them one at a time, so the models' sessions do the same.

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
register port with two core_clk cycles for setup (interface, section Clocks).

The port budgets of the constraints count from the mean clock arrival at the
block's registers. The model's ``min_clock_tree_path`` and
``max_clock_tree_path`` are therefore set to the mean early and the mean late
arrival at the registers of each clock pin, at zero input slew, so that the
top's tree is balanced to the same point. These arrivals have no port driver.
The clock tree paths of each level and corner are tabulated in the integration
notes, section Clock arrival and port timing. The spread of the register clock
arrivals about the mean was not measured on the layouts of record.

Parasitics and constraints
--------------------------

The parasitics are extracted with OpenRCX and the kit's rules, one file for
each model in the rules. The ASAP7 rules hold one model, which sign-off also
uses at SS, TT and FF, so there is one file. The technology LEF gives no via
resistance, so vias count as shorts here, as in the flow's own extraction.

The constraint files are written by the timer after it has read the level's
mode files (``constraints/bfr_func.sdc`` and ``bfr_shift.sdc``, or
``bfr_fast_func.sdc`` and ``bfr_fast_shift.sdc`` at ``bfr-fast``) on the
routed netlist at SS. The port delays in them refer to the register whose
clock arrival at SS lies nearest the mean, as the constraints choose it, and
they keep the drivers and loads of the specification.

Scan chains
-----------

``bfr_top.scan`` lists each of the eight chains as a block of lines:

.. code-block:: text

   chain 0
   clock core_clk
   length 1716
   polarity true
   scan_in scan_in[0]
   1 u_phase_align.sum_real[1][6]$_DFFE_PP_
   ...
   scan_out scan_out[0]
   end

Position 1 is the flip-flop next to ``scan_in``. Every flip-flop is an SDFH cell
(scan data at SI, output at QN), so every stage inverts. ``polarity true``
means that ``scan_out`` gives back the values put in at ``scan_in``, and
``polarity inverted`` that it gives their complement, as for a chain of odd
length. Chains 0 to 6 shift on core_clk, chain 7 on mac_clk. The file is
written from the stitch record of the layout, and ends with the spare
flip-flops, which join no chain:

.. code-block:: text

   unchained spare flip-flops, clock and data tied low
   count 61
   spare_g0_0_flop
   ...
   end

The writer stops if a scan flip-flop of the final netlist is on no chain and
is not a spare. The chains of each level, from the scan shift simulation of
runs 038 and 041 (``runs/scan_shift.txt``, ``runs/bfr-tri/scan_shift.txt``
and ``runs/bfr-fast/scan_shift.txt``), are these:

.. list-table::
   :header-rows: 1

   * - Chain
     - ``bfr``
     - ``bfr-tri``
     - ``bfr-fast``
   * - 0
     - 1,716, true
     - 1,716, true
     - 1,716, true
   * - 1
     - 1,723, inverted
     - 1,716, true
     - 1,723, inverted
   * - 2
     - 1,716, true
     - 1,716, true
     - 1,716, true
   * - 3
     - 1,716, true
     - 1,716, true
     - 1,716, true
   * - 4
     - 1,716, true
     - 1,716, true
     - 1,716, true
   * - 5
     - 1,716, true
     - 1,722, true
     - 1,716, true
   * - 6
     - 1,710, true
     - 1,711, inverted
     - 1,710, true
   * - 7 (mac_clk)
     - 1,196, true
     - 1,196, true
     - 1,196, true
   * - scan flip-flops on a chain
     - 13,209 of 13,209
     - 13,209 of 13,209
     - 13,209 of 13,209
   * - unchained spare flip-flops
     - 61
     - 48
     - 61
   * - shift cycles of the simulation
     - 2,043
     - 2,042
     - 2,043

The test program takes each level's order, lengths and polarities from that
level's own file, since the chains differ between the levels. ``bfr`` and
``bfr-fast`` have chains of the same lengths and polarities, but their files
differ.

Power
-----

``bfr_top_power.txt`` is read by ``make power-summary`` from the power and ir
checks of the level's own sign-off run in ``make signoff``, and from the final
DEF that the run signed off, whose SHA-256 it checks against the run's inputs
and names. The checks time the typical corner, mode ``func``, with the
activity of the bench's workload run simulated on the final netlist at the
level's core_clk period, and the SRAMs at their Liberty power and the
specification's 2.5 mW and 4 mW. Each rail is fed at its M9 straps, the
block's supply pins. The current of a strap is the current of the M8 to M9
vias under it, and the file lists every strap with its x extent (integration
notes, section Supply and IR budget). The figures rest on the SRAMs'
typical-only views and sign-off's stated SRAM current, so they are estimates.

The summary is committed beside the level's abstract and models and listed in
its manifest. The own check ``power-summary`` holds the committed file, line by
line, to the one that the run builds and to its manifest row. It failed, as it
must, on a copy with one strap current raised by 0.01 mA
(``power-summary-bad``, one of the own checks). Both passed at ``bfr-fast``
in run 041 on its new summary, and at every level in run 042, the release run
of release 1.7.

.. list-table::
   :header-rows: 1

   * - Figure at TT on the workload (committed summaries; run 038, ``bfr-fast`` run 041)
     - ``bfr``
     - ``bfr-tri``
     - ``bfr-fast``
   * - sign-off power, of it the SRAMs
     - 58.81 mW (38.69 mW)
     - 58.74 mW (38.69 mW)
     - 62.35 mW (38.85 mW)
   * - clock and leakage power
     - 4.30 and 1.60 mW
     - 4.16 and 1.60 mW
     - 4.95 and 1.64 mW
   * - current on each rail
     - 84.01 mA
     - 83.92 mA (VDD), 83.91 mA (VSS)
     - 89.07 mA
   * - M9 straps on each rail; current of one, least and most
     - 10; VDD 4.67 to 10.18 mA, VSS 5.29 to 10.57 mA
     - 7; VDD 7.70 to 16.53 mA, VSS 7.53 to 16.47 mA
     - 10; VDD 4.47 to 10.64 mA, VSS 5.47 to 11.02 mA
   * - worst static drop, VDD and VSS
     - 1.16% (8.10 mV) and 1.26% (8.79 mV)
     - 1.79% (12.50 mV) and 1.43% (10.00 mV)
     - 1.18% (8.26 mV) and 1.32% (9.21 mV)

Before release 1.5.2 the summary came from a separate power and ir run of
``make views`` and was not committed. The earlier generator, run on the
sign-off reports of runs 032 and 035 (the same final DEFs), gave the same
figures from both, and the same ones as the new generator.

Checks
------

``make check-views`` holds each view of a level to the design that it came
from. Its reports go to the level's ``views/checks`` folder, and the
equivalence job to ``views/equivalence``. It is one of each level's own checks
in ``make signoff``, with the netlist proved against the mainline RTL, which
the three levels share.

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
   * - ``abstract-footprint`` (``bfr-fast`` only)
     - abstract against ``bfr``'s committed one
     - macro name, size, origin and class, and every pin's direction, use,
       layers and port rectangles equal (``checks/views/footprint.py``);
       obstructions may differ
   * - ``check-views-liberty``
     - timing models
     - each model, in a wrapper of the block's ports, against the routed
       netlist with the same parasitics at the same corner, both timed by
       OpenSTA: the setup and hold requirement of every input and the latest
       and earliest output arrival, within 2 ps of the block's figure either
       way; and the clock tree paths equal to the registers' mean arrival
   * - ``check-views-liberty-mixed``
     - the timing-model check itself
     - an FF model written in one session with the SS and FF libraries
       loaded must make ``check-views-liberty`` report MISS
   * - ``check-views-netlist``
     - final netlist
     - equivalence with the RTL, scan outputs apart and ``scan_en`` at 0
   * - ``check-views-scan``
     - scan chains
     - ``make scan-shift`` on the final netlist passes; each chain's ports and
       flip-flop order equal the order traced through the netlist; length and
       polarity equal those shifted in the simulation; the unchained spares
       equal those of the netlist

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - ``bfr``
     - ``bfr-tri``
     - ``bfr-fast``
   * - ``check-views`` (abstract, models at SS, TT and FF, netlist, scan
       chains), run 038, ``bfr-fast`` run 041
     - pass
     - pass
     - pass
   * - FF model of record, largest difference from the block (run 038,
       ``bfr-fast`` run 041)
     - 0.38 ps
     - 0.59 ps
     - 0.56 ps
   * - ``check-views-liberty-mixed`` (run 038, ``bfr-fast`` run 041)
     - MISS, as required
     - MISS, as required
     - MISS, as required
   * - ``abstract-footprint`` and its moved-pin fault, runs 032 and 033
       (release 1.5's layouts)
     - the reference
     - not compared
     - footprint, 283 pins and 315 port rectangles equal; the copy with
       ``pc_axis_tready`` moved fails on that pin

In runs 038 and 041 the SS and TT models of record stay within 1.09 ps of the
block at every level, the largest being the setup of ``axil_awaddr[7]`` in
``bfr-tri``'s SS model. ``abstract-footprint`` did not run in run 038, whose
abstracts of ``bfr`` and ``bfr-fast`` have the same SHA-256. In run 041 it
passed on ``bfr-fast``'s new abstract, byte for byte ``bfr``'s again, and its
moved-pin fault failed as it must.

Timing-model results
~~~~~~~~~~~~~~~~~~~~

The FF models of record agree with the block within 0.6 ps at every level
(runs 038 and 041), and the check allows 2 ps either way. A model written with the
inputs of a gate on one net timed as switching together misses it (the SS
model of commit 6cfb3e9 in the table of failing inputs below).

A flow that writes the views of several corners from one session can put the
slow corner's delays into the fast view. ``make check-views-liberty-mixed``
writes such an FF model from ``checks/views/mixed_corner_model.tcl``, which is
the model writer's session with the SS and FF libraries loaded as two corners
and the model written for the FF corner, and runs the model check on it. It
passes only where the check misses the model. On release 1.6's layouts
(run 038) the check misses the model at every level by its clock tree paths
alone, with no arc beyond 2 ps. On release 1.5's layouts, in run 032's build
(run 034), it found these:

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
latest over both, so the model states the SS insertion at FF, 70 to 91 ps
late on release 1.6's layouts (run 038), and a top balanced to it would clock
the block's registers early. The
early insertion and every output arc stay those of FF. The check finds it
where the mean of the model's early and late insertion departs from the mean
arrival at FF. The setup path of ``fb_axis_tvalid`` at release 1.5's
``bfr-fast`` runs
through three RVT XOR2x2 and XNOR2x2 gates of ``u_fb_ingress``, and the log of
the mixed session shows that it leaves out the A-to-Y arcs of the FF
libraries' RVT XOR2 and XNOR2 cells, so that input's FF requirement comes out
short. The session of record leaves out no arc, and its model's arc is
162.54 ps. Not run: a session with all three corners loaded, and a model
written without naming its corner.

Netlist
~~~~~~~

``make check-views-netlist-bad`` writes a copy of the final netlist with input
B of the NOR2 in the D cone of ``u_regs.axil_rvalid`` inverted into the views
folder's ``bad_netlist``, and runs the netlist check on it in a folder of its
own there. It passes only where the check fails with a difference. A proof
that ends without a verdict fails it. The generator passes through the
repair's hold buffers to the gate that drives the register's D input, and the
inverter makes ``axil_rvalid`` rise after the reset with no read. The run goes
without the synthesis hints, which the checker would first try on every
compare point.

It was last run on release 1.2's netlist, where it found the difference
(``axil_rvalid`` in frame 17, exit 1) in 212 s on 4 threads, 39% of the 540 s
budget, with a whole sign-off running beside it. It is not one of the own
checks, and the run records of releases 1.4 to 1.6 do not include it. The
check names the inverter among its suspect cells but gives an input buffer of
``axil_araddr[2]`` first, and its waves (``difference.vcd``) are marked
incomplete, so it shows that a changed register cone is found, not where. The
tools' notes hold the checker's own lines.

For an ECO's database, the copy of the netlist that the checker reads gives
each used spare flip-flop the name that synthesis of the patched RTL gives its
register, from the ECO's list of used spares, because with the spare names the
checker finds no partner for those registers.

Failing inputs
~~~~~~~~~~~~~~

Each check was seen to fail on a bad input, given through the make variables
that name the view under test or by a target of its own:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
     - Seen on
   * - ``check-views-lef``
     - ``CHECK_LEF``: the abstract with ``pc_axis_tdata[0]`` moved 1 um
       inside the die
     - miss: the pin is not on the edge, differs from the DEF and is not
       drawn in the GDS there
     - views of release 1.0 (run 013)
   * - ``abstract-footprint``
     - ``make LEVEL=bfr-fast abstract-footprint-bad``: the port of
       ``pc_axis_tready`` moved by 0.144 um in a copy
     - fails on that pin alone
     - runs 032 and 033
   * - ``check-views-liberty``
     - ``CHECK_LIB_DIR``: the FF model with every setup value of
       ``fb_axis_tdata[25]`` lowered by 10 ps
     - miss: 10.00 ps optimistic (model 4.10 ps, block 14.10 ps)
     - views of release 1.0 (run 013)
   * - ``check-views-liberty``
     - ``CHECK_LIB_DIR``: the SS model of commit 6cfb3e9, written with joint
       inputs
     - miss at 2 ps: six arcs, the largest the setup of ``axil_arvalid``,
       16.34 ps pessimistic
     - views of release 1.0 (run 013)
   * - ``check-views-liberty``
     - ``make check-views-liberty-mixed``: the FF model written in one
       session with the SS and FF libraries loaded as two corners
     - miss at every level (above)
     - runs 034 and 038
   * - ``check-views-netlist``
     - ``make check-views-netlist-bad`` (above)
     - fail with a difference at ``axil_rvalid`` in frame 17
     - release 1.2's netlist (212 s)
   * - ``check-views-scan``
     - ``CHECK_SCAN``: the chain file with the second and third flip-flops of
       chain 0 swapped
     - miss: the order differs from the netlist at position 2
     - views of release 1.0 (run 013)

The mixed-corner model was run on release 1.5's and release 1.6's layouts,
and the footprint fault on release 1.5's. The other bad inputs are not among
the own checks.

Views of another database
-------------------------

The same targets build, check and commit the views of another routed database,
such as that of an ECO, when it is named by these make variables. Their
defaults follow ``LEVEL``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``FINAL_DIR``
     - ``build/LEVEL/final``
     - final DEF, database, GDS, netlist and chain files
   * - ``VIEWS_DIR``
     - ``build/LEVEL/views``
     - built views, checks and the equivalence job
   * - ``COMMITTED_VIEWS_DIR``
     - ``views``, ``views/bfr-tri`` or ``views/bfr-fast``
     - committed abstract, models and manifest
   * - ``VIEWS_RTL_DIR``
     - ``rtl``
     - folder of the RTL that the netlist is proved against
   * - ``VIEWS_DESIGN_JSON``
     - ``design.json``, or ``design_fast.json`` at ``bfr-fast``
     - design list whose files are taken from ``VIEWS_RTL_DIR``
   * - ``VIEWS_SIGNOFF_CONFIG``
     - the level's sign-off configuration
     - sign-off configuration of the power and ir checks
   * - ``VIEWS_RUN``
     - empty
     - run named in the manifest, such as ``VIEWS_RUN='run 031'``

Only the flow's own final folder is built by ``make final``. Any other must
exist, and make stops where it does not, so the views of a missing database
are never built from the level's own files. The constraints stay those of
``constraints/``, and the equivalence job keeps the hints of the level's
synthesis unless ``VIEWS_EQ_HINTS`` names others. The power and ir run goes to
``build/signoff/views_power_`` followed by the views folder's name.
