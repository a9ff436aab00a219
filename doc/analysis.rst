Courante-BFR resampler: analysis of the routed design
=====================================================

The requirements name four risks of the block: the running phase sum of the
phase aligner, which must close in one core cycle; the butterfly multipliers,
which must meet the core clock with at most 28% SLVT cells; the corner-turn
banks, where the decoder's writes and the transform's reads meet on wide
buses; and the east edge, where the keep-out narrows the way out for the
precoder stream. This document gives what the routed layouts of record of
``bfr``, ``bfr-fast`` and ``bfr-tri`` show for each, their timing with
crosstalk, their power and their IR drop.

The layouts of record are release 1.6's of ``bfr`` and ``bfr-tri`` (run 038)
and release 1.7's of ``bfr-fast`` (run 041). Unless a row names another run,
the figures are from those runs' sign-off and own checks, and the analysis's
own tables of ``bfr-fast`` from ``make LEVEL=bfr-fast analyses`` on run 041's
layout.
Power, IR drop and every figure of a path through an SRAM rest on the SRAMs'
typical-only Liberty views and, for power and drop, on sign-off's stated SRAM
current, so they are estimates.

Method
------

``make analyses`` writes its tables to the level's ``analysis`` folder
(``build/bfr/analysis``) and its pictures to ``doc/images`` with the level's
prefix, and needs the level's final database, DEF and SPEF, which it builds
first when they are missing. It takes about 11 minutes with its default of two
threads (``ANALYSIS_CORES``) on one level (run 013). The own checks of every
level run its timing with crosstalk (``make crosstalk-check``), its standby
leakage and its macro access check, and the crosstalk timing logs the worst
slack with neighbours of each risk's path group. The analysis's tables of
those groups (``risks_SS.tsv``), the global-route usage and the timer's power
and IR were run on ``bfr-fast``'s layout of record alone (run 041) and are
not recorded for the other two, and no pictures of ``bfr``'s and
``bfr-fast``'s placement, clock tree, usage or drop were committed from them. The last recorded figures, of release 1.0's layout, are in the
release history.

Timing is read in the place-and-route tool at SS (0.63 V, 100 C) with the
functional constraints of the level's ``func`` mode, propagated clocks and the
flow's own extraction of the routed design (``bfr_top.spef``). The layout
database keeps the aim of timing switching neighbours, and the analysis turns
it off, so these figures are on plain tables as sign-off reads them, except
where they are given with crosstalk. Sign-off extracts afresh, so its figures
differ by a few picoseconds:

.. list-table::
   :header-rows: 1

   * - Worst slack, plain tables
     - ``bfr``
     - ``bfr-fast``
     - ``bfr-tri``
   * - setup at SS, ``func``, the analysis
     - +75.3 ps
     - +58.5 ps
     - +60.5 ps
   * - setup, sign-off (every mode and corner)
     - +82.4 ps
     - +58.9 ps
     - +65.8 ps
   * - hold at FF, ``func``, the analysis
     - +11.6 ps
     - +9.3 ps
     - +10.8 ps
   * - hold, sign-off (every mode and corner)
     - +11.4 ps
     - +9.1 ps
     - +10.3 ps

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

At 1.12 GHz the loop lies off the critical path: every endpoint of ``bfr`` and
``bfr-tri`` keeps +31.7 ps and +27.7 ps of setup at SS with crosstalk, and the
loop itself +59.2 ps and +70.4 ps (run 038). The
netlist synthesized and repaired for 1.12 GHz misses the loop at 781.25 ps by
60.3 ps with crosstalk, at a depth of 23 cells (``bfr``'s layout timed at the
faster clocks, run 030), and the phase aligner's column sums miss by up to
77.8 ps there. ``bfr-fast``'s own synthesis and layout at that period meet
every endpoint with +20.2 ps or more with crosstalk, and the loop with +34.5 ps
at a depth of 20 cells (run 041), so the loop closes in one core cycle at both
clocks.

Butterfly multipliers
---------------------

Each butterfly unit has two multipliers, the load-path twiddle multiplier and
the butterfly's own, each a three-product complex multiply in two stages: the
products into the ``*product*`` registers, then the sum and rounding behind
them (``load_result_s5``, ``twiddled_*_s4``).

The multiplier stages hold most of the worst endpoints between stages. The
worst loss into the routed design ends in ``twiddled_im_s4`` of ``g_unit[0]``
in ``bfr`` (run 038). In ``bfr-fast`` it ends in the phase aligner
(``second_low_3[19]``, 21.0 ps, run 041), of which the routed leakage
recovery may take up to 15 ps, and in ``bfr-tri`` in the angle decoder (``angle_1[9]``,
run 038). The worst ``func`` setup with crosstalk ends in a
``load_product_common`` register of ``g_unit[0]`` in ``bfr`` and of
``g_unit[1]`` in ``bfr-tri`` (run 038), and in ``product_re_low_s3[13]`` of
``g_unit[1]`` in ``bfr-fast`` (run 041). At 781.25 ps the
1.12 GHz netlist misses by up to 89.0 ps in unit 1 and 84.8 ps in unit 0, on
the twiddle table into the partial products (run 030). ``bfr-fast`` closes
them by synthesis and repair at its own clock within the SLVT cap and its
standby-leakage target.

Instances are counted in the routed DEF (``make slvt-routed``). Fill, decap
and tap cells and the macros are left out.

.. list-table::
   :header-rows: 1

   * - Standard cells (run 038, ``bfr-fast`` run 041)
     - ``bfr``
     - ``bfr-fast``
     - ``bfr-tri``
   * - all
     - 55,217
     - 57,112
     - 55,539
   * - LVT
     - 5,873
     - 8,137
     - 5,336
   * - RVT
     - 45,644
     - 42,545
     - 46,355
   * - SLVT
     - 3,700 (6.7%)
     - 6,430 (11.3%)
     - 3,848 (6.9%)

The specification's cap is 28% of instances. The butterfly units have a
larger share of SLVT cells than the block as a whole: 10.50% and 10.41% of
the logic instances of units 0 and 1 in ``bfr``, 16.67% and 16.29% in
``bfr-fast`` (run 041) and 10.58% and 11.20% in ``bfr-tri`` (run 038).

Corner-turn banks
-----------------

The eight 128x64 banks stand in two columns with their pins facing one channel.
Paths into the macros start at the bank write and address registers, paths out
of them end in the read registers beside each macro (``u_bank.rdata``), and
the read lanes carry those registers on to the butterfly units. The macros'
timing views are typical only, so the bank paths are estimates with the 10%
derate of the constraints.

Each macro clock pin leads its input registers (layout document, section Clock
tree), so the input paths pay that lead in setup and the macro inputs hold
with few buffers. The least lead at FF is 41.4 ps in ``bfr``, 44.3 ps in
``bfr-fast`` and 36.0 ps in ``bfr-tri``, against the target of 30 ps. The SRAM
inputs take 1, 1 and 53 hold buffers.

``bfr-tri``'s floorplan lengthens the paths from the banks to the butterfly
units, so they were timed at placement at their real lengths
(``make placed-paths``, run 026, on release 1.5's layouts; not repeated on
release 1.6's):

.. list-table::
   :header-rows: 1

   * - Paths at placement (run 026)
     - ``bfr``: worst slack, longest of the worst 100
     - ``bfr-tri``: worst slack, longest of the worst 100
   * - corner-turn read to the transform control and butterflies
     - +224.0 ps, 82.2 um
     - +229.0 ps, 108.9 um
   * - broadcast from the transform control to the butterflies
     - +108.0 ps, 67.6 um
     - +85.4 ps, 96.7 um
   * - profile replay
     - +439.9 ps, 147.0 um
     - +471.8 ps, 88.2 um
   * - transform control to the egress
     - +673.5 ps, 26.6 um
     - +659.4 ps, 27.1 um

At 781.25 ps the 1.12 GHz netlist misses on 24 corner-turn endpoints by up to
40.4 ps, on the read buffer select into the bank clock gates' enables
(run 030), which ``bfr-fast``'s layout closes.

East edge and precoder outputs
------------------------------

The precoder egress stands on the east edge below the keep-out, facing the
east pins, and each output leaves through a port buffer beside its pin
(specification, section Floorplan, at every level). The closest precoder path
is from ``pc_axis_tready`` into the egress registers, which fans out to about
112 endpoints. With crosstalk at SS those endpoints keep +57.4 ps in ``bfr``,
+37.5 ps in ``bfr-fast`` (run 041) and +65.6 ps in ``bfr-tri`` (run 038), and the worst
setup with crosstalk of each level lies in the butterfly units. At 781.25 ps the
1.12 GHz netlist misses on 109 endpoints behind ``pc_axis_tready`` by up to
86.1 ps, with 394 ps left after the 360 ps port budget (run 030), and
``bfr-fast``'s layout meets them without a change of the RTL.

Crosstalk
---------

Sign-off times no crosstalk. The place-and-route tool can add the effect of
switching neighbours to its timing, from the coupling capacitance of the
extraction and the timing windows of the neighbours. Every layout step from
the floorplan on times with the neighbours and cures the nets that they
disturb (flow manual, section Crosstalk). The analysis times the routed design
on plain tables, as sign-off does, with the tool's corrections switched on but
each held at one, which must give the plain figures, and with the neighbours'
coupling as the only correction. The settings are given in "Tools", section
Notes.

Crosstalk in both modes
~~~~~~~~~~~~~~~~~~~~~~~

``make crosstalk`` times setup and hold of the routed design with its
neighbours in both modes at SS, TT and FF, and writes one table for each mode
and corner (``crosstalk_func_SS.tsv`` to ``crosstalk_shift_FF.tsv``) and a
summary of the six (``crosstalk.tsv``). Mode ``func`` uses the level's
functional constraints. Mode ``shift`` uses ``analysis/shift_timing.sdc``
(``analysis/fast_shift_timing.sdc`` for ``bfr-fast``), which takes sign-off's
shift clocking (10 ns, reg_clk divided by 1, 3 ns port delays) but leaves
``test_mode`` and ``scan_en`` free. Sign-off's own shift mode sets both to 1
by case analysis, and a clock gate held open by a constant test enable can
pass no edge in the layout's timer, which would leave every gated register,
the SRAM macros and their read registers untimed. Left free, the enables keep
the gates passing core_clk and mac_clk. Both enables are held at 1 for the
whole of shift, so paths from them are false in this analysis, because their
3 ns port delay would otherwise meet the crossing bound between mac_clk and
core_clk. The functional inputs of the scan flip-flops are timed at the shift
clocks as well, which is no wider than sign-off's shift constraints in this
timer, since case analysis of the scan enable does not remove those checks.

Before any timing, every clock pin must carry a clock: those of the
registers, of the 12 SRAM macros (``clk`` of ``fakeram7_128x64`` and
``fakeram_256x64``, whatever drives it, a clock gate included) and of the
clock gates. A pin without one fails the run with a nonzero exit and
the message ``crosstalk: FAIL``, and the pins are listed in
``crosstalk_<mode>_<corner>_unclocked.tsv``. A run that finds other than 12
macro clock pins fails as well. The spare flip-flops have their clock tied
low, so that the tree skips them, and are counted apart. At every level all
13,209 register, 12 macro and 187 gate clock pins are clocked in both modes,
with 61 spare flip-flops counted apart in ``bfr`` and ``bfr-fast`` and 48 in
``bfr-tri`` (runs 038 and 041).

``make crosstalk-bad`` runs the shift analysis at SS with the arcs of one
clock gate disabled, named by ``CROSSTALK_BAD_GATE``
(``u_transform.u_corner_turn.u_lane_gate.u_icg`` by default), and passes only
when that run fails on unclocked pins. It failed as it must on release 1.5's
layouts of ``bfr`` and ``bfr-tri``, with the 64 read lane registers behind
that gate unclocked (run 026). It was not run on ``bfr-fast``, nor on release
1.6's layouts.

``make crosstalk-check`` holds the summary to the specification's corners.
With neighbours timed, setup at SS and hold at SS and FF must be at least 0
in both modes, and every clock pin must carry a clock. The check writes the
table and its verdict to the level's ``crosstalk.txt`` (``runs/``,
``runs/bfr-fast/``, ``runs/bfr-tri/``, with the SHA-256 of the final DEF) and
fails on any miss, on a missing mode or corner and on a line that it cannot
read. Setup at FF and both checks at TT are timed and reported, with no limit
of their own. The specification sets no timing target at TT, and the two
other corners bound it, because every cell is faster at TT than at SS and
slower than at FF. In every layout timed here TT setup stands above SS setup
and TT hold above FF hold, in both modes, so a TT figure under zero would come
with a miss at SS or FF. ``make crosstalk-limits-bad`` runs the check on three
tables in ``tests/faults`` (setup at SS below zero, hold at SS below zero, no
TT row in ``func``) and passes only when each of them fails.

.. list-table::
   :header-rows: 1

   * - With crosstalk (run 038, ``bfr-fast`` run 041), setup / hold
     - ``bfr``
     - ``bfr-fast``
     - ``bfr-tri``
   * - func at SS
     - +31.7 / +23.7 ps
     - +20.2 / +23.1 ps
     - +27.7 / +28.8 ps
   * - func at TT
     - +193.7 / +17.1 ps
     - +142.5 / +14.3 ps
     - +185.3 / +17.7 ps
   * - func at FF
     - +253.3 / +10.6 ps
     - +199.0 / +8.1 ps
     - +249.4 / +10.0 ps
   * - shift at SS
     - +360.5 / +22.7 ps
     - +276.1 / +22.2 ps
     - +382.0 / +28.6 ps
   * - shift at TT
     - +538.2 / +13.8 ps
     - +446.8 / +13.8 ps
     - +550.1 / +17.2 ps
   * - shift at FF
     - +630.3 / +5.2 ps
     - +533.6 / +7.8 ps
     - +638.2 / +8.0 ps

Every level meets setup at SS and hold at SS and FF in both modes. On plain
tables in ``func`` the three levels keep +75.3, +58.5 and +60.5 ps of setup at
SS and +11.6, +9.3 and +10.8 ps of hold at FF, so the neighbours take 43.6,
38.3 and 32.8 ps of setup and 1.0, 1.2 and 0.8 ps of hold. The closest hold
at FF ends at ``u_phase_align.second_high_3[17]`` (``func``) and
``u_regs.aw_ready`` (``shift``) in ``bfr``, and at
``u_angle_decode.u_sincos_rom.sin_value[5]`` (``func``) and ``u_regs.w_ready``
(``shift``) in ``bfr-tri`` (run 038). In ``bfr-fast`` sign-off's closest hold
runs from ``g_unit[1].u_unit.operand_b_re_s2[10]`` into the scan input of
``operand_sum_s2[14]`` in both modes (run 041).

Power
-----

Sign-off's power takes the bench run named ``workload`` (eight reports with
auto-replay), in mode ``func`` and at its default corner, TT, simulated on the
final netlist without cell delays, so glitches are not counted. Every bench
run of a level drives that level's core period, and the power analysis stops
when the workload's period differs from the level's constraints
(``make power-period-bad``). The SRAMs' power is what their typical-only
Liberty states, plus the specification's SRAM current (``power.macro_mw``,
2.5 mW for each 128x64 and 4 mW for each 256x64, 36.0 mW in all), which
sign-off adds for every macro whatever it does. The figures are estimates.

.. list-table::
   :header-rows: 1

   * - Sign-off power at TT on the workload (run 038, ``bfr-fast`` run 041)
     - ``bfr``
     - ``bfr-fast``
     - ``bfr-tri``
   * - whole block (limit)
     - 58.805 mW (64)
     - 62.349 mW (65)
     - 58.740 mW (64)
   * - macros, the stated SRAM current included
     - 38.691 mW
     - 38.855 mW
     - 38.693 mW
   * - macros' own Liberty power
     - 2.691 mW
     - 2.855 mW
     - 2.693 mW
   * - the rest (standard cells and clock tree)
     - 20.114 mW
     - 23.494 mW
     - 20.047 mW

Each macro's clock passes only the edges of an access, and each read-data
register is loaded only in the cycle after a read, so the macros' Liberty
power follows their accesses (see Macro access). ``bfr-fast``'s workload
takes 157,229 ns at 781.25 ps and gives its power at that period.

Standby leakage
~~~~~~~~~~~~~~~

``make standby-leakage`` takes the standard cells' leakage at SS with no data
activity, taps, fill and decap included, in the place-and-route tool's timer.

.. list-table::
   :header-rows: 1

   * - Standby leakage at SS (run 038, ``bfr-fast`` run 041)
     - ``bfr``
     - ``bfr-fast``
     - ``bfr-tri``
   * - standard cells
     - 0.3136 mW
     - 0.4871 mW
     - 0.3138 mW
   * - limit
     - 0.33 mW
     - 0.50 mW
     - 0.33 mW
   * - SLVT share
     - 6.7%
     - 11.3%
     - 6.9%

An SLVT instance leaks about 46 nW at SS, against 8 nW for LVT and 2 nW for
RVT (run 013), so the SLVT cells give most of the standard cells' standby
leakage, and each 1% of the cells moved from RVT to SLVT adds about
0.024 mW. Leakage recovery after the clock tree, and for ``bfr-fast`` again on
the routed design, moves cells with slack to spare to slower threshold
voltages (flow manual, sections Clock tree and Last repair). The SRAMs'
leakage comes from their typical view at every corner and is an estimate.

Macro access
~~~~~~~~~~~~

``make macro-access`` runs the workload on the RTL and on a routed netlist
(``ACCESS_NETLIST``, by default the final netlist), the netlist with the kit's
cell models and no delay but the 20 ps clock-to-output of the flip-flop
models. ``analysis/macro_access.py`` counts for each macro the cycles with
``ce_in`` high and the edges that its clock passed, and stops when a macro is
missing from either run or the two runs differ in length. ``make
macro-access-check`` compares every bank of the netlist with the RTL,
allowing eight cycles more on the netlist for an enable pulse in the first
4 ns, before the reset reaches its registers. ``make macro-access-bad`` shows
it failing on a copy of the RTL whose read request also enables the next
lane's bank.

.. list-table::
   :header-rows: 1

   * - Corner-turn bank access cycles per core cycle, summed over the eight
       banks (run 032, release 1.5's layouts)
     - ``bfr``
     - ``bfr-fast``
     - ``bfr-tri``
   * - RTL
     - 0.04071
     - 0.03562
     - 0.04071
   * - routed netlist
     - 0.04075
     - 0.03566
     - 0.04075
   * - macros that differ beyond the allowance
     - 0 of 12
     - 0 of 12
     - 0 of 12

A corner-turn bank takes 512 writes and 512 reads on the workload, and each
read cycle reads one bank. On the netlist of release 1.5's ``bfr`` every
corner-turn bank is accessed in 1,024 to 1,027 cycles against 1,024 on the
RTL, a duty of 0.509% (run 026). At 781.25 ps the workload has the same MAC clock and the same
reports, so its accesses fall into more core cycles and the share per core
cycle is lower. The check exists because a signed index in the bank read
request once made the netlist read two banks in each read cycle where the RTL
read one, which neither the bench nor the equivalence check could see; the
RTL reads the lane by an unsigned index (release history).

IR drop
-------

Sign-off's static drop is computed at TT with the workload's activity and the
specification's SRAM current, each 128x64 macro at 2.5 mW and each 256x64 at
4 mW, with every M9 strap of the block's supply pins as a source. The figures
rest on the SRAMs' typical-only views and on that stated current, so they are
estimates.

.. list-table::
   :header-rows: 1

   * - Static IR drop (run 038, ``bfr-fast`` run 041)
     - ``bfr``
     - ``bfr-fast``
     - ``bfr-tri``
   * - worst rail (limit 3%)
     - 1.26% (VSS)
     - 1.32% (VSS)
     - 1.79% (VDD)

``bfr-tri``'s cells fall on less free area, so its drop is the highest, as the
placed analysis had foreseen (specification, section Outline of bfr-tri).
``make analyses`` also computes the drop in the open tool's grid analysis at
TT (0.70 V), with the platform's layer resistances (M8 and M9 at the
extraction rules' values). On ``bfr-fast``'s layout of record it gives a worst
drop of 1.98% on VDD and 2.01% on VSS (run 041). It was not run on the other
two layouts of record.

Pictures
--------

The pictures below are of ``bfr-tri``'s layout of release 1.5 (run 026),
drawn by ``make LEVEL=bfr-tri analyses``. They were not drawn again from
release 1.6's layout.

.. figure:: images/tri_units.png

   ``bfr-tri``, placement by unit (run 026): front end (unpacker, decoder,
   ingress) blue, phase aligner orange, corner-turn red, butterfly unit 0
   teal, butterfly unit 1 green, transform control and profile store yellow,
   precoder egress purple, registers and resets pink, cells added by the flow
   grey, macros light grey, keep-out brown.

.. figure:: images/tri_congestion.png

   ``bfr-tri``, global-route usage from blue (low) to red (at capacity)
   (run 026). The macros show red because M1 to M4 are blocked over them.

The placer puts butterfly unit 1 in the west, below the front end, and part
of the phase aligner north-east of the corner-turn columns, not in the zones
of the zone budget (run 026, release 1.5's layout). The routed pictures of
the three levels are in the layout document.

Limits of these figures
-----------------------

- The analysis's tables of the four risks' path groups, the global-route
  usage and the timer's power and IR drop were run on ``bfr-fast``'s layout of
  record alone (run 041), and no analysis picture of ``bfr`` or ``bfr-fast``
  is committed. For ``bfr`` and ``bfr-tri`` the risks are judged here from the worst
  endpoints, the stage losses, the placed paths and the timing of ``bfr``'s
  layout at the faster clocks (run 030).
- ``make crosstalk-bad`` was not run on ``bfr-fast``, nor on release 1.6's
  layouts, and the macro access counts are those of release 1.5's layouts.
- Power rests on the workload's activity in a simulation without cell
  delays, so glitches are not counted.
- The SRAM figures (bank paths, macro power and leakage, IR drop) rest on
  typical-only views and sign-off's stated SRAM current and are estimates.
- Layouts of the same inputs can differ from one machine to the next
  (run 011). The figures hold for the layouts of record of run 038.
