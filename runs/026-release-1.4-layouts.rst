026: release 1.4, the layouts of both levels
=============================================

Release 1.4 lays out one RTL at two levels: the single-radio block ``bfr`` in
release 1.1's outline and pins, and the tri-band derivative ``bfr-tri`` in a
square outline at 65%. The RTL folds ECO 2 in (commit 934a436) and reads the
corner-turn lane enable by an unsigned index (06614fe); the synthesized
netlist is shared and did not change with the later edits of the
``store_single`` assertion (the netlist compares equal). Both layouts are
built on their pinned thread counts (8 for ``bfr``, 6 for ``bfr-tri``) from
the scripts of commit 2177449; their final DEFs have the SHA-256 prefixes
``22bf8611`` and ``fcfac0da``, and their base-layer digests are committed.

Attempts on ``bfr``
-------------------

The first layout stopped in the tree stage: the top corner-turn bank's
clock pin led its input registers by 33.6 ps at FF, under the stage's guard
of 35 ps. On release 1.2 the routed lead came out 8.2 to 13.4 ps over this
estimate on all twelve banks, so the guard became 24 ps against the routed
target of 30 ps, which ``make clock-report`` judges. The spare cells gained a
group of four flip-flops beside the register block's reg_clk registers and
one beside its ungated core_clk registers (spare list of the final layout:
10 and 11 free flip-flops within 20 um of those leaf pins).

Attempts on ``bfr-tri``
-----------------------

The first placement used the outline that ``flow/die_area.tcl`` derives from
the netlist at 65%, 159.30 um square. Its static drop by the placed analysis
(``make LEVEL=bfr-tri placed-ir``: placement wires, the workload's activity,
propagated clocks on the unbuilt tree) was 7.77% on VDD and 7.18% on VSS,
against 5.77% and 6.54% for ``bfr``'s placement by the same analysis. The
ratio on VDD, 1.35, on release 1.2's sign-off drop of 1.32% gives about
1.8%, under 3%, so the outline was fixed there (``flow/config_tri.mk``) and
``signoff/bfr_tri.toml`` gained the goal on its die area. A trial route of
that placement had already run with the same outline before the drop was
read.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - 1
     - estimated outline, placement density 0.62 as ``bfr``
     - placed stage slack +13.2 ps; butterfly unit 1 in the west below the
       front end, part of the phase aligner in the north-east; routed: global
       route overflow 15 tracks on 14 edges, global-route setup +24.8 ps,
       65.57%, 1,265 hold buffers, top bank's routed lead 34.1 ps
   * - 2
     - density 0.70, since the butterfly zone is 66.4% full by the zone budget
     - the units kept their zones (``doc/images/tri_units_density070.png``):
       corner-turn reads at most 40.1 um long, broadcast 76.1 um, placed stage
       slack +25.9 ps; the tree stage stopped with the top bank 21.8 ps ahead
       of its registers
   * - 3
     - each macro clock buffer placed on the line to its gate where the pin
       times earliest (up to 4 ps on layout 1's routed database)
     - 22.1 ps at density 0.70, still under the guard
   * - 4
     - density 0.66
     - lead 27.4 ps, but the units spread as at 0.62, so the density went back
       to 0.62
   * - 5
     - density 0.62 with the buffer placement of layout 3
     - lead 29.3 ps, overflow 14 tracks, global-route setup +30.9 ps
   * - 6
     - the flow reads an RC fit to its own extraction (``flow/layer_rc_tri.tcl``)
     - lead 27.3 ps, overflow 1 track on 1 edge, global-route setup +35.0 ps,
       final +18.1 ps by the flow's report, 65.73%, 1,240 hold buffers

The layout of record is layout 6. Its units keep the corner-turn columns and
profile row of the zone budget, but the placer puts butterfly unit 1 in the
west below the front end and part of the phase aligner north-east of the
columns (``doc/images/tri_units.png``). The lengthened paths have their slack
at placement:

.. list-table::
   :header-rows: 1

   * - Paths at placement (``make placed-paths``)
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

The zone arrangement that density 0.70 gave shortens the corner-turn reads
and the broadcast, but it moves the tree so that the top corner-turn bank's
clock cannot lead its registers by the guard; the macro clock lead is a
target of the release and the paths above hold their slack, so the layout of
record keeps bfr's density.

Correlation
-----------

With RC fitted to each design's own extraction, the estimate at global route
puts 60.5% of ``bfr``'s 4,658 nets over 20 um within 10% of extraction, and
60.1% of ``bfr-tri``'s 4,873 (layout 5, on bfr's fit); all of the worst 500
endpoint slacks agree within 30 ps at both levels (``bfr-tri``: -5.5 to
+7.3 ps). ``bfr-tri``'s own fit differs from ``bfr``'s by at most 5.1% in
capacitance (M3) and 0.1% in resistance, and both fits miss the capacitance
part, so both rows stay open; run 027 measures layout 6.

Not run here: sign-off of either layout (run 027), the views' checks and
crosstalk at TT (run 027 and the analysis's own records).
