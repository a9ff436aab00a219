Courante-BFR resampler: release history
=======================================

The resampler's releases are kept here with what changed in each and why,
their targets, the figures measured against them, the runs that made those
figures, and the weaknesses known at each release. The other documents describe
the design as it is released. Every figure names its run, and the table of runs
gives the commit of each run.

.. list-table::
   :header-rows: 1
   :widths: 8 10 40 34 8

   * - Release
     - Commit
     - Design of record
     - Sign-off runs
     - Signed off
   * - 1.0
     - 336c631
     - run 013 (RTL frozen at 1c9592d)
     - run 014 (``--record``), run 015 (``--release``, clean checkout)
     - no
   * - 1.1
     - 26cf622
     - run 016 (ECO 1 on the routed database of run 013)
     - run 017 (``--record``), run 018 (``--release``, clean checkout)
     - no
   * - 1.2
     - 80bbef6
     - run 020 (new layout of release 1.1's function, layout of commit
       c676bd0)
     - run 021 (``--record``), run 022 (``--release``, clean checkout)
     - no
   * - 1.3
     - 9b1c87f
     - run 023 (ECO 2 on the routed database of run 020, metal and via layers
       only)
     - run 024 (``--record``), run 025 (``--release``, clean checkout)
     - no
   * - 1.4
     - 8b72b3b
     - run 026 (``bfr`` and ``bfr-tri``, new layouts from one synthesis)
     - run 027 (``--record``), run 028 (``--release``, clean checkout)
     - no
   * - 1.4.1
     - 973a9b4
     - release 1.4's layouts, with the spare list's empty-set fix (3cb5803)
       and the faster grade's locked limits
     - run 029 (``--release``, clean checkout)
     - no
   * - 1.5
     - c47d8ee
     - run 031 (``bfr-fast`` at 1.28 GHz, its own synthesis and layout);
       release 1.4's layouts of ``bfr`` and ``bfr-tri``
     - run 032 (``--record``), run 033 (``--release``, clean checkout)
     - no
   * - 1.5.1
     - cc06d6b
     - release 1.5's three layouts, with the mixed-corner timing-model check
       among the own checks and the documents rewritten by subject
     - run 035 (``--release``, clean checkout)
     - no
   * - 1.5.2
     - a536bf5
     - release 1.5's three layouts, with the power summaries committed from a
       run and the flow's fast-corner hold measured against one corner a
       session
     - run 037 (``--release``, clean checkout)
     - no
   * - 1.6
     - 852a076
     - run 038 (new layouts of the three levels from the mended RTL of
       fb88b25)
     - run 038 (``--record``), run 039 (``--release``, clean checkout)
     - no
   * - 1.7
     - f1cd635
     - run 041 (``bfr-fast``, new layout with the routed leakage recovery's
       new bounds); release 1.6's layouts of ``bfr`` and ``bfr-tri``
     - run 041 (``bfr-fast``, ``--record``), run 042 (``--release``, clean
       checkout)
     - no

No release is signed off. By the specification, a design is signed off only
when one ``make signoff`` gives SIGNOFF PASS at every level and the project's
own checks pass. ``signoff`` itself gives SIGNOFF PASS for every release, but
the project's own correlation check misses its target in each of them, so the
block goes to integration as not signed off.

Rebuilding a release
--------------------

Each release is rebuilt from its own commit.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Release
     - Rebuild
     - What it builds
   * - 1.0
     - ``git checkout 336c631 && make signoff``
     - release 1.0 from synthesis to GDS, its views and sign-off
   * - 1.1
     - ``git checkout 26cf622 && make signoff``
     - release 1.0 as above, then ECO 1 on its routed database
       (``build/eco1/final``), its views and the sign-off of both levels
   * - 1.2
     - ``git checkout 80bbef6 && make signoff``
     - release 1.2 from synthesis to GDS, its views, sign-off and own checks
   * - 1.3
     - ``git checkout 9b1c87f && make signoff``
     - release 1.2 as above, then ECO 2 on its routed database
       (``build/eco2/final``) after the base-layer digest check, its views and
       the sign-off and own checks of both levels
   * - 1.4
     - ``git checkout 8b72b3b && make signoff``
     - ``bfr`` and ``bfr-tri`` from one synthesis to GDS, side by side, their
       views, the base-layer digest check of each, sign-off and own checks
   * - 1.4.1
     - ``git checkout 973a9b4 && make signoff``
     - release 1.4's two layouts as above, unchanged
   * - 1.5
     - ``git checkout c47d8ee && make signoff``
     - both syntheses, ``bfr-fast``'s new layout and release 1.4's two layouts,
       their views, digest checks, sign-off and own checks
   * - 1.5.1
     - ``git checkout cc06d6b && make signoff``
     - release 1.5's three layouts as above, with the mixed-corner timing-model
       check among the own checks
   * - 1.5.2
     - ``git checkout a536bf5 && make signoff``
     - release 1.5's three layouts as above, with each level's power summary
       built from its sign-off run and held to the committed one, and the
       one-corner hold check among the own checks
   * - 1.6
     - ``git checkout 852a076 && make signoff``
     - both syntheses and the three levels' new layouts from the mended RTL,
       their views, digest checks, sign-off and own checks
   * - 1.7
     - ``git checkout f1cd635 && make signoff``
     - release 1.6's layouts of ``bfr`` and ``bfr-tri`` and ``bfr-fast``'s new
       layout, their views, digest checks, sign-off and own checks

Release 1.1 is release 1.0 with ECO 1, the report interrupt, made on the
routed database of release 1.0. Since release 1.1, ECO 1 is folded into the
mainline RTL, bench and design list, and ECO 2 since release 1.4. The files
that served only an ECO on its release's database (its patches, layout
scripts, sign-off configuration and make rules) stay in ``eco/``, each ECO
under the paths it had at its release's commit, where they run (26cf622 and
9b1c87f). Make and CI don't read them.

``make signoff`` took 54 minutes from a clean checkout of release 1.2
(run 022). At release 1.1's commit it also built ECO 1 and took about 85
minutes (run 017). At release 1.4's commit, with two levels and their own
checks, it took 2 h 13 min (run 028), most of it the own checks' netlist
simulations, and at release 1.5's, 1.5.1's, 1.5.2's and 1.7's, with three
levels, 2 h 40 min, 2 h 50 min, 2 h 25 min and 2 h 59 min (runs 033, 035, 037
and 042, the last beside CI).

Releases 1.0 and 1.1 rebuilt byte for byte on a new machine of the same kind
(final DEFs 2e842b61... and 5fd8b336...). Other kinds of machine were not
tried.

Release 1.7: bfr-fast's standby leakage within its target
---------------------------------------------------------

Release 1.7 lays out ``bfr-fast`` anew and keeps release 1.6's RTL and its
layouts of ``bfr`` and ``bfr-tri``. No constraint, limit, target or check
changed.

Release 1.6's ``bfr-fast`` leaked 0.5046 mW at SS against its target of
0.50 mW. Its tree stage had left 8,430 SLVT cells, 667 more than release
1.5's, and the routed leakage recovery, which kept 10 ps at every endpoint and
took at most 10 ps from each endpoint under 200 ps, moved them only to 6,707.
The recovery now keeps 5 ps and takes at most 15 ps (flow manual, section
Last repair). On the new layout it moves 4,635 cells and takes 1,221 back,
which leaves 6,430 SLVT cells (11.3%) and 0.4871 mW. The crosstalk setup at
SS is +20.2 ps, and the loss from global route into the routed design is
21.0 ps against its margin of 25 ps. Sign-off's setup and hold are +58.9 and
+9.1 ps, and the power at TT on the workload 62.35 mW (run 041).

The scripts, patches, make rules and sign-off configurations of ECO 1 and
ECO 2 are back in the tree, in ``eco/``, under the paths they had at the
commits where they run. Make and CI don't read them.

Release 1.7 is commit f1cd635, whose ``bfr-fast`` layout run 041 built with
the record. Run 042 rebuilt it from a clean checkout with the release bars:
the final DEFs of runs 038 and 041, SIGNOFF PASS at each level (31, 31 and 30 passed,
lock 3 of 3, record 18 of 18, rebuilt 4 of 4) and every own check of every
level run to its end, open at each level on the capacitance share alone (35 of
36, 27 of 28 and 24 of 25 passed). Its own checks' reports equal those of runs
038 and 041 but for the commit they name.

Release 1.6: three faults at the ports mended
---------------------------------------------

Release 1.6 changes the RTL at the ports and lays out the three levels anew.
No constraint, floorplan, limit or port changed, and the ID register still
reads version 0x03.

- The register port took AW and W only in one cycle. A master that presented
  them apart, as AXI allows, completed each handshake, lost the write and
  waited for B for ever. Each channel is now held when it transfers alone, and
  the write is accepted at the edge that takes the second (interface, section
  Registers).
- A core reset during the discard of a dropped report counted the report
  again, once for each reset. ``report_counted`` now stands beside
  ``in_report``, and a report already counted is not counted again.
- At a power-up at the minimum reset lengths, about one random start state in
  ten counted one to three dropped reports and set ERROR, because the unpacker
  left reset before the FIFO handshake had cleared the read side and
  ``in_report``. The unpacker now stays in reset after a MAC reset that meets a
  core reset until that handshake clears them (resets document, section
  Power-up). The resets document's claim that one cycle of reset reached a
  random power-up state was not true of those registers and is restated.

Three port benches, one for each fault, joined every level's sign-off
configuration. Each of their runs fails on release 1.5.2's RTL and passes on
release 1.6's (verification plan, section Port benches).

The own check ``correlation`` now holds the slack part of the correlation
target, the estimates' coverage and the stage margin, and only the capacitance
share, ``correlation-capacitance``, stands open. Before, the whole check was
listed as open, so a miss of the slack part would have passed as the known
capacitance miss.

The flow's macro clock step gained passes along each buffer's line, because
``bfr-tri``'s new layout left corner-turn bank 0 at 22.3 ps at the tree stage
against the 25.5 ps guard (run 038; flow manual).

Release 1.6 is commit 852a076, built by run 038 with the record. Run 039
rebuilt it from a clean checkout with the release bars: run 038's three final
DEFs and figures, SIGNOFF PASS at each level (31, 31 and 30 passed, lock 3 of
3, record 18 of 18). Its own checks ended open at ``bfr`` and ``bfr-tri`` on
the capacitance share alone. At ``bfr-fast`` ``standby-leakage`` fails on
this layout, 0.5046 mW against 0.50 mW, so release 1.6 misses that target
(specification, section Known limitations). Run 040 found routed recovery
bounds that give 0.4871 mW, not yet laid out from a clean checkout. CI passed
in 1,215 s on a clean clone of 852a076.

Release 1.5.2: supply figures from a run, fast-corner hold in one corner
--------------------------------------------------------------------------

Release 1.5.2 is release 1.5's three layouts with no change of the RTL,
constraints, floorplan, flow stages, sign-off configuration or limits.

The integration notes gave the rail and strap currents and some drops from
the views' power summary, which was not committed, came from a separate power
and ir run of ``make views`` and had no run record, and they gave no strap
current for ``bfr``. ``make power-summary`` now reads each level's summary
from the power and ir checks of that level's own sign-off run in ``make
signoff``, after checking that the final DEF is the one that the run signed
off, and lists the power, each rail's current and worst static drop and the
current of each M9 strap. The summaries are committed beside each level's
views and listed in its manifest, built from run 035's sign-off reports (run
036), and the own check ``power-summary`` holds them line by line to the ones
that each ``make signoff`` builds. ``power-summary-bad`` fails it, as it must,
on a copy with one strap current raised by 0.01 mA. The integration notes and
the views document take every supply figure from these summaries: ``bfr``
58.79 mW, 83.99 mA a rail, 4.53 to 10.50 mA a strap, 1.18% and 1.30%;
``bfr-fast`` 62.52 mW, 89.31 mA, 4.98 to 10.93 mA, 1.36% and 1.32%;
``bfr-tri`` 59.03 mW, 84.32 mA, 7.24 to 16.80 mA, 1.80% and 1.43%, all
estimates on the SRAMs' typical-only views.

Every layout stage loads the SS and FF libraries in one session, which passes
by the FF arcs of four RVT XOR2 and XNOR2 cells, and how far that moved the
flow's FF hold figures had not been measured. ``make corner-hold`` times the
clock tree, global route and routed databases with both corners, with FF
alone and with SS alone, and derives the hold margin from each kind of
session. On release 1.5's databases (run 036) the 467, 465 and 462 endpoints
whose worst FF hold path passes through those cells read up to 8.0, 9.5 and
9.2 ps too well with both corners loaded, but keep at least 31.2, 30.7 and
24.7 ps routed with FF alone; the worst routed FF hold is 10.38, 5.69 and
10.38 ps with FF alone (10.38, 4.40 and 10.38 ps with both), and the margin
derived from one corner a session stays 5 ps at every level. The check joined
every level's own checks, with ``corner-hold-bad`` at ``bfr``. Run 036 also
showed that with both corners loaded the constraints pick another core_clk
reference pin for the port budgets, which moves port and scan-enable paths by
up to 16.7 ps at SS at ``bfr-tri`` (specification, section Known
limitations).

Release 1.5.2 is commit a536bf5. Run 037 rebuilt it from a clean checkout
with the release bars: release 1.5's three final DEFs, SIGNOFF PASS at each
level (31, 31 and 30 passed, lock 3 of 3, record 18 of 18), every sign-off
figure as in run 035 but the bench's simulation time, and own checks open on
the three correlation rows alone (34 of 35, 26 of 27 and 23 of 24 passed).
The power summaries that it built from its own sign-off reports equalled the
committed ones byte for byte, and ``corner-hold`` gave run 036's figures
again. CI passed in 1,026 s on a clean clone of a536bf5.

Release 1.5.1: the documents by subject
---------------------------------------

Release 1.5.1 is release 1.5's three layouts with no change of the RTL,
constraints, flow, sign-off configuration or limits. Since release 1.5 the
timing-model check has been seen to miss an FF model written in one session
with the SS and FF libraries loaded (run 034), and ``check-views-liberty-mixed``
has joined each level's own checks, so release 1.5.1 is the first release
whose ``make signoff`` runs it.

The documents were rewritten as a reference manual of the released design.
Read as an integrator of ``bfr-fast`` or ``bfr-tri`` would read them, release
1.5's integration notes, specification and verification plan ran release by
release, so that the facts of one level were spread over several sections and
later ones superseded parts of earlier ones. Each document now describes the
design by subject with the three levels side by side, and this history is the
one document organized by release: the material of earlier releases that the
other documents held is kept in the sections below. The README is short, and
the weaknesses that it listed are in the specification, section Known
limitations.

The table of runs gave the global-route overflow as not reported on nineteen
rows of runs 020 to 033, though each of those runs made a global route at
every level. ``make route-counts`` now reads a level's overflow and detailed-route
violations from its own layout logs. The rows of runs 029, 032 and 033 carry the
figures read from their kept build folders (0 after the extra passes at every
level, with 10, 14 and 13 tracks before them at ``bfr``, ``bfr-fast`` and
``bfr-tri``, and no violation), as do run 035's. The logs of the other runs
from 020 to 031 are no longer kept, so their eleven rows stay as recorded.

Release 1.5.1 is commit cc06d6b. Run 035 rebuilt it from a clean checkout
with the release bars: release 1.5's three final DEFs, SIGNOFF PASS at each
level (31, 31 and 30 passed, lock 3 of 3, record 18 of 18), and own checks
open on the three correlation rows alone, ``check-views-liberty-mixed``
passing at each level on its required MISS. CI passed in 914 s on a clean
clone of cc06d6b. Reading the rewritten documents against the run records
then found a table that did not parse, references to figures that had moved
and claims stronger than their runs, which commit 5ed3705 corrects; the
verification plan's results were then taken from run 035's reports, so that
each figure has a run record.

The same logs show that every layout stage loads the SS and FF libraries in one
session and passes by the FF arcs of four RVT XOR2 and XNOR2 cells, as the
two-corner session of run 034 did (specification, section Known limitations).

Release 1.5: the faster grade bfr-fast
--------------------------------------

Release 1.5 adds ``bfr-fast``: core_clk at 781.25 ps (1.28 GHz), reg_clk at
1,562.5 ps, mac_clk and shift as ``bfr``'s, in ``bfr``'s outline, pins and pin
order, so that it takes ``bfr``'s place on the single-radio chip. Release
1.4's routed ``bfr``, timed at those clocks with crosstalk, missed setup by up
to 134 ps on 1,413 endpoints (run 030). The shared RTL synthesized and laid out
at the faster clock met them all, so the RTL is release 1.4's, and ``bfr`` and
``bfr-tri`` rebuild release 1.4's layouts unchanged. Figures are from run 032
(``make signoff SIGNOFF_FLAGS=--record`` at all three levels from an empty
build folder, commit 62e9c5e; final DEFs ``1be76ea2...``, ``22bf8611...`` and
``fcfac0da...``, as runs 031 and 028). Release 1.5 is commit c47d8ee, and run
033 rebuilt it from a clean checkout with the release bars: the same three
final DEFs, SIGNOFF PASS at each level (31, 31 and 30 passed, record 18 of
18), and own checks open on the correlation rows alone.

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 21 21

   * - Target
     - Goal
     - ``bfr-fast``
     - ``bfr``
     - ``bfr-tri``
   * - Clocks (core, register, MAC)
     - ``bfr-fast`` 781.25, 1,562.5, 1,562.5 ps; the others 892.857, 1,785.7, 1,562.5 ps; shift 10 ns
     - every bench run applied 0.7812 and 1.563 ns; the power report names 0.78125 ns
     - release 1.4's
     - release 1.4's
   * - Outline, pins, utilization
     - ``bfr`` and ``bfr-fast``: release 1.1's outline, pins and pin order, 53 +/- 1%; ``bfr-tri``: its square at 65 +/- 1%
     - sign-off ``frozen`` passes, 53.65%, abstract footprint and 283 pins as ``bfr``'s
     - ``frozen`` passes, 53.07%
     - 159.30 um square, 65.73%
   * - Every target of the specification at the level's clocks
     - SIGNOFF PASS in ``func`` and ``shift``
     - SIGNOFF PASS, 30 passed; setup +53.2 ps, hold +11.6 ps; SLVT 10.7%; IR 1.36%
     - SIGNOFF PASS, 30 passed; setup +52.8 ps, hold +12.4 ps; SLVT 6.8%; IR 1.30%
     - SIGNOFF PASS, 29 passed; setup +72.2 ps, hold +11.1 ps; SLVT 6.9%; IR 1.80%
   * - Setup and hold with crosstalk (setup SS / hold FF)
     - at least 0, TT timed
     - func +18.5 / +6.9 ps, shift +303.6 / +5.7 ps; TT func +139.2 / +18.1
     - func +28.4 / +10.4 ps, shift +401.1 / +10.4 ps; TT func +176.4 / +19.8
     - func +35.8 / +10.9 ps, shift +402.7 / +9.9 ps; TT func +194.9 / +18.0
   * - Sign-off power at TT on the workload
     - ``bfr-fast`` at most 65 mW, the others 64 mW
     - 62.52 mW
     - 58.79 mW
     - 59.03 mW
   * - Standard cells' standby leakage at SS
     - ``bfr-fast`` at most 0.50 mW, the others 0.33 mW
     - 0.4405 mW
     - 0.3160 mW
     - 0.3235 mW
   * - Hold buffers; macro clock lead at FF
     - at most 2,000; at least 30 ps
     - 1,094; 55.5 ps
     - 1,179; 40.9 ps
     - 1,240; 34.6 ps
   * - Stage losses (synthesis, placement, tree, global route)
     - under the level's margins: ``bfr-fast`` 5, 15, 35, 25 ps; the others 55, 60, 35, 25 ps
     - -22.6, 0.2, 22.5, 18.7 ps
     - 3.3, 22.6, 14.3, 12.8 ps
     - -18.3, 41.6, 11.7, 11.3 ps
   * - Spare cells
     - about 1%, every site within about 20 um; ``bfr`` and ``bfr-fast`` four free flip-flops within 20 um of the register block's reg_clk and ungated core_clk leaf pins
     - 1.05%, 18.5 um, 10 and 10 flip-flops
     - 1.07%, 18.4 um, 10 and 11 flip-flops
     - 0.95%, 15.8 um
   * - Correlation: wire capacitance within 10% on 95% of nets over 20 um, worst 500 slacks within 30 ps
     - both parts, or a listed miss
     - 59.4% (open), 500 of 500
     - 60.5% (open), 500 of 500
     - 61.8% (open), 500 of 500
   * - Cycles per segment on the workload
     - at most ``bfr``'s, segment goal met
     - 24,142 at two units (12,071 at four)
     - 24,142 (12,071)
     - 24,142 (12,071)
   * - Corner-turn reads per read cycle, RTL against netlist
     - equal
     - 0.03562 and 0.03566 bank accesses per core cycle, every bank equal
     - 0.04071 and 0.04075, every bank equal
     - 0.04071 and 0.04075, every bank equal

Each level's stage losses against its margins are excerpted in run 032's
record. Run 032 gave SIGNOFF PASS at all three levels: ``bfr`` in the run
itself, ``bfr-fast`` and ``bfr-tri`` in their sign-off runs made again on the
same build, after the first ones had a process killed and a netlist run timed
out when a second ``make signoff`` beside them took the machine's memory. The
own checks of each level gave OWN CHECKS OPEN, on its correlation row alone.
CI passed in 927 s on a clean clone of c47d8ee, beside run 033's layouts.

After the release, the timing-model check was run on an FF model written in
one session with the SS and FF libraries loaded, at every level (run 034, on
run 032's layouts). It missed as it must: the model's late clock insertion is
the slow corner's, 71 to 92 ps over FF's, and at ``bfr-fast`` the setup arc of
``fb_axis_tvalid`` came out 7.23 ps optimistic, through three RVT XOR2 and
XNOR2 gates whose FF arcs that session leaves out. The check became one of
each level's own checks (``check-views-liberty-mixed``); runs 032 and 033 did
not include it.

Specification
~~~~~~~~~~~~~

Faster grade
^^^^^^^^^^^^

Release 1.5 adds ``bfr-fast``, a faster grade of the single-radio block at
1.28 GHz, eight times the 160 MHz sample rate. It is the same RTL as ``bfr``
and ``bfr-tri``, synthesized at its own clock and laid out with ``bfr``'s flow
in ``bfr``'s outline, pins and pin order, so that it takes ``bfr``'s place on
the single-radio chip. ``bfr`` and ``bfr-tri`` stay at 1.12 GHz. The
specification gained the clocks of each level, the time left inside the block
at the faster clocks, and the targets of ``bfr-fast`` (sign-off power at most
65 mW, standby leakage at most 0.50 mW, stage margins of 5, 15, 35 and 25 ps,
and cycles per segment at most ``bfr``'s), which now stand in the one targets
table of the specification beside those of the other two levels.

RTL decision
^^^^^^^^^^^^

The RTL of release 1.5 is release 1.4's. Release 1.4's routed ``bfr``, timed at
the faster clocks with crosstalk at SS, missed setup by up to 134 ps on 1,413
endpoints (run 030): the register port into the refused-replay counter,
``tready`` into the egress, the butterfly and decoder multiplies and the phase
aligner. The shared RTL synthesized at 781.25 ps and laid out with ``bfr``'s
flow met every one of them with crosstalk (run 031), so none needed a change
of the RTL, and ``bfr`` and ``bfr-tri`` kept their release 1.4 layouts.

Leakage recovery
^^^^^^^^^^^^^^^^

Because the standby-leakage target of 0.50 mW binds before the SLVT cap at
``bfr-fast``, the flow of release 1.5 recovers leakage a second time on the
routed and extracted design at that level (run 031, flow manual, section
Last repair).

Integration notes
~~~~~~~~~~~~~~~~~

Integration changes
^^^^^^^^^^^^^^^^^^^

Release 1.5 adds ``bfr-fast``, which replaces ``bfr`` on the single-radio chip
where the chip runs the core at 1.28 GHz. It has ``bfr``'s ports, register map
and behaviour (ID version 0x03), its outline, pins, pin order, supply pins and
keep-out, and its abstract's footprint and pin rectangles equal ``bfr``'s
(``make LEVEL=bfr-fast abstract-footprint``). The top's floorplan and wiring
stay, and its clocks (core_clk 781.25 ps, register bus 640 MHz), the reset
lengths in ns, the half-period budgets, and the block's power, current and
standby leakage change. ``bfr`` and ``bfr-tri`` keep release 1.4's layouts and
views. The integration notes first gave ``bfr-fast``'s figures from the views
of run 031 (62.52 mW, 89.31 mA on each rail, 4.98 to 10.93 mA a strap, 1.36%
and 1.32% of drop, 0.441 mW of standby leakage at 10.7% SLVT, macro clock lead
55.5 ps at the least), beside ``bfr``'s from run 027; run 032 gave the same.

Flow, layout and analysis
~~~~~~~~~~~~~~~~~~~~~~~~~

Flow of the faster grade
^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.5 adds the level ``bfr-fast`` and its settings,
``flow/config_fast.mk``, which includes ``flow/config.mk`` and changes only
the constraints (``constraints/bfr_fast_flow.sdc``, which sets the core period
to 781.25 ps before the shared constraints) and a second leakage recovery on
the routed design (commits 160cf4a, edf59ea and 61b228a). The routed
recovery came from run 031: the first layout left 0.504 mW of standby leakage
against 0.50 mW, the second, recovered to 10 ps on extracted wires, lost up
to 37.1 ps from global route to the routed design, and the third bounds each
endpoint's loss at 10 ps. ``bfr-fast``'s own stage margins (5, 15, 35 and
25 ps) were derived from those three layouts (commit fbb4d0d).

The tree stage's macro clock lead guard was raised from 24 to 25.5 ps
(commit e6a43bd), because the routed gain over the tree stage's estimate was
4.5 to 13.4 ps over 48 banks of release 1.2, both release 1.4 levels and
``bfr-fast``, under the 8.2 ps of release 1.2 that the 24 ps guard had rested
on. The hold margin was derived again with ``bfr-fast`` as a fifth layout:
the spread rose from 1.05 ps over the first four layouts to 1.07 ps, and a
single layout's derivation from 1.05 to 1.1 ps, with the margin staying 5 ps.

Base layers
^^^^^^^^^^^

Release 1.5 changes no RTL and no script that ``bfr`` or ``bfr-tri`` runs, so
``make signoff`` rebuilds release 1.4's layouts of both levels unchanged, and
their release 1.4 digests stay: run 031 rebuilt both from the release 1.5
scripts with the same final DEFs (``22bf8611...`` and ``fcfac0da...``), and
each passed its digest check. ``bfr-fast``'s digest,
``signoff/bfr_fast_base.digest``, was written by ``make LEVEL=bfr-fast
base-digest`` from its layout of record of run 031 (final DEF
``1be76ea2...``).

Hand-off views, interface and design review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hand-off views
^^^^^^^^^^^^^^

``bfr-fast`` gets views of its own, built by ``make LEVEL=bfr-fast views`` into
``build/bfr-fast/views`` and committed in ``views/bfr-fast/`` by ``make
LEVEL=bfr-fast commit-views``. Its timing models are written from its own
functional constraints (core_clk at 781.25 ps), its SDC files are its own mode
files with the reference pins written out, and its power summary comes from
the workload run at 781.25 ps. The committed views were built from the layout
of record of run 031 (``make LEVEL=bfr-fast views VIEWS_RUN='run 031'``). The
abstract equals ``bfr``'s in its 283 pins and 315 port rectangles, and the
power summary gives 62.52 mW, 89.31 mA on each rail and 1.36% and 1.32% of
drop on VDD and VSS at TT on the workload. ``bfr`` and ``bfr-tri`` keep
release 1.4's views.

The faster grade takes ``bfr``'s place, so ``make LEVEL=bfr-fast
abstract-footprint`` and its moved-pin fault ``abstract-footprint-bad`` join
the level's own checks.

Verification results
^^^^^^^^^^^^^^^^^^^^

Run 034 asked whether the timing-model check misses an FF model written in a
session with the SS and FF libraries loaded as two corners. It does, at every
level: the model's late clock tree path at FF is the SS one, 71 to 92 ps over
FF's, and at ``bfr-fast`` the setup of ``fb_axis_tvalid`` is 7.23 ps
optimistic, because that session leaves out the FF libraries' RVT XOR2 and
XNOR2 arcs. ``make check-views-liberty-mixed`` then became one of each level's
own checks. Runs 032 and 033, release 1.5's record and release runs, did not
include it.

Design review
^^^^^^^^^^^^^

The review of release 1.5's plan found G1 to G5. The timing of release 1.4's
database at the faster clocks is run 030, the layouts of ``bfr-fast`` are
run 031, and release 1.5's record run is run 032.

Interface
^^^^^^^^^

The interface and the register map do not change. ``bfr-fast`` runs core_clk
at 781.25 ps and reg_clk at 1,562.5 ps, so its reset lengths in nanoseconds
are shorter than ``bfr``'s, with the same lengths in cycles.

Verification
~~~~~~~~~~~~

Verification results
^^^^^^^^^^^^^^^^^^^^

Release 1.5 changed no RTL and no bench: ``bfr-fast`` is release 1.4's RTL
synthesized and laid out at core_clk 781.25 ps. The function checks of the
shared RTL stayed release 1.4's and ran at ``bfr``'s level. New in release 1.5
was the faster clock in every simulation of ``bfr-fast``'s sign-off and own
checks. ``design_fast.json`` gives core_clk 0.78125 ns, which sign-off passes to
every bench run and to the report delay bench as its extra bench, and the
workloads of the power and macro access analyses and the random-start bench
take the level's core period from ``CORE_PERIOD_NS``. The power analysis stops
when the workload's core period differs by more than 1% from the
constraints', and ``make LEVEL=bfr-fast power-period-bad`` must see it stop.

The release 1.5 section of the verification plan gave run 032's sign-off of
``bfr-fast`` (bench at 781.25 ps, 12 of 12, core_clk applied at 0.7812 ns and
mac_clk at 1.563 ns; lines and branches 1,561 of 1,564 and 824 of 827; default
draw 30 of 30 and 20 of 20; gate-level runs 24 of 24; workload 157,229 ns).
These figures are current and stand in the verification plan, section
Results. That section also listed the report delay bench at 781.25 ps as part
of the bench check's 16 items, which it is not: sign-off runs an extra bench in
its coverage and mutant checks only, and the bench check's 16 items are the
twelve runs, the design instance, the two clocks and the reset.

After run 033, run 034 showed that the timing-model check misses an FF model
written in one session with the SS and FF libraries loaded, at every level,
and ``make check-views-liberty-mixed`` joined each level's own checks. Runs 032
and 033 did not include it.

Release 1.4: bfr and bfr-tri from one synthesis
-----------------------------------------------

Release 1.4 folds ECO 2 (the stored slot, ID 0x03) into the RTL, reads the
corner-turn lane enable by an unsigned index, and lays the design out twice:
``bfr`` gets new base layers in release 1.1's outline, pins and pin order, and
``bfr-tri`` is the same netlist in a 159.30 um square at 65%, which the tri-band
chip places three times. Figures are from run 027 (``make signoff
SIGNOFF_FLAGS=--record`` on the layouts of run 026, commit e679e1f, recorded
in 32bae6d). Release 1.4 is commit 8b72b3b, which holds that record, and run
028 rebuilds it from a clean checkout with the release bars (see its record).

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Target
     - Goal
     - ``bfr``
     - ``bfr-tri``
   * - Outline, utilization
     - ``bfr``: release 1.1's outline, pins and pin order, 53 +/- 1%; ``bfr-tri``: square, 65 +/- 1%, die area within 24,580 to 26,220 um2, then its own goal, ``bfr``'s pin order on each edge
     - 216.00 x 143.64 um, sign-off ``frozen`` passes, 53.07%
     - 159.30 um square, 25,376.49 um2 (goal), 65.73%, pin order as ``bfr`` on every edge
   * - Every target of the specification (setup at SS with OCV and 27 ps, hold at SS and FF with 8 ps, port budgets, SLVT at most 28%, IR at most 3%, stage losses, keep-out, layers)
     - SIGNOFF PASS in ``func`` and ``shift``
     - SIGNOFF PASS, 30 passed; setup +52.8 ps, hold +12.4 ps; SLVT 6.8%; IR 1.30%
     - SIGNOFF PASS, 29 passed; setup +72.2 ps, hold +11.1 ps; SLVT 6.9%; IR 1.80%
   * - Setup and hold with crosstalk
     - at least 0 at SS and FF, TT timed
     - func +28.4 / +10.4 ps, shift +401.1 / +10.4 ps (setup SS / hold FF); TT func +176.4 / +19.8, shift +564.6 / +19.3
     - func +35.8 / +10.9 ps, shift +402.7 / +9.9 ps; TT func +194.9 / +18.0, shift +561.9 / +17.7
   * - Sign-off power at TT on the workload
     - at most 64 mW
     - 58.79 mW
     - 59.03 mW
   * - Standard cells' standby leakage at SS
     - at most 0.33 mW
     - 0.3160 mW
     - 0.3235 mW
   * - Hold buffers
     - at most 2,000
     - 1,179
     - 1,240
   * - Macro clock pin ahead of its input registers at FF
     - at least 30 ps
     - 40.9 ps
     - 34.6 ps
   * - Spare cells
     - about 1%, every site within about 20 um; ``bfr`` also four free flip-flops within 20 um of the register block's reg_clk and ungated core_clk leaf pins
     - 1.07%, 18.4 um, 10 and 11 flip-flops
     - 0.95%, 15.8 um
   * - Correlation: wire capacitance within 10% on 95% of nets over 20 um, worst 500 slacks within 30 ps
     - both parts, or a listed miss
     - 60.5% (open), 500 of 500
     - 61.8% (open), 500 of 500
   * - Corner-turn reads per read cycle, RTL against netlist
     - equal
     - 0.04071 and 0.04075 bank accesses per core cycle; every bank equal but for at most four power-up cycles
     - 0.04071 and 0.04075, as ``bfr``

Release 1.4.1 (973a9b4) is release 1.4 with the spare list's fix for an
empty set of free flip-flops (3cb5803), which made release 1.4's own checks
fail on ``spares-register-bad``, and with the locked limits of the faster
grade copied in. It changes no layout: run 029 rebuilt both levels from a
clean checkout with release 1.4's final DEFs and digests and SIGNOFF PASS at
both (see its record).

Specification
~~~~~~~~~~~~~

Levels
^^^^^^

Release 1.4 lays out one RTL and one synthesized netlist as two sign-off
levels. ``bfr`` got a new layout from synthesis with release 1.2's flow, in
release 1.1's outline (216.00 x 143.64 um) with its pins and pin order, at 53%
utilization. Its base layers were new masks for the single-radio chip's next
revision. ``bfr-tri``, the derivative for the tri-band chip, is the same
netlist in a 159.30 um square at 65% utilization, 18% less area than ``bfr``
(25,376 against 31,026 um2 an instance). The specification gained the
floorplan, zone budget and outline of ``bfr-tri`` and a targets table for both
levels.

RTL changes
^^^^^^^^^^^

The RTL of release 1.4 differs from release 1.2's in two places.

- ECO 2 is folded in. STATUS bits 9:8 hold STORED_SLOT and ID reads version
  0x03, as in release 1.3. ``pending_slot`` and ``stored_slot`` became
  synthesized registers under their own names, and the scan stitching places
  them by location like every other flip-flop.
- The corner-turn's bank read request indexes ``lane_enable`` with an unsigned
  value, so no rotation reads past its end. Release 1.2's netlist, as release
  1.1's, read two corner-turn banks in each read cycle where the RTL read one
  (0.763% against 0.509% of cycles, ``make macro-access``), because the signed
  index read past the end of ``lane_enable`` for two of the four rotations and
  synthesis took that unknown value as free. The outputs agreed and
  equivalence passed. The unsigned index was estimated to save about
  0.065 mW in sign-off's count (analysis of the routed design, section Macro
  access). Since release 1.4 each read cycle enables one bank for each lane,
  in the RTL and in the netlist alike, and the corner turn is proved equal to
  release 1.2's at its ports.

Spare cells
^^^^^^^^^^^

ECO 2 had taken the spare flip-flops nearest the register block, and a
flip-flop more than 20 um from every leaf pin of its clock cannot be used,
since a leaf stretched about 40 um broke the clock slew limit (run 023).
Release 1.4 therefore gave ``bfr`` one group of four spare flip-flops at the
nearest free place to the median of the register block's reg_clk registers,
and one at the median of its ungated core_clk registers (run 026).

Floorplan of bfr-tri
^^^^^^^^^^^^^^^^^^^^

The specification's first table of the lengthened paths of ``bfr-tri`` at
placement gave +255.4 ps and 119.8 um for the corner-turn read, +94.4 ps and
127.1 um for the broadcast, +470.0 ps and 90.7 um for the profile replay and
+671.4 ps and 27.5 um for the egress feed, from a placement that preceded the
layout of record of run 026 and that the run record does not name. The
specification now gives the layout of record's figures (run 026: +229.0,
+85.4, +471.8 and +659.4 ps).

Integration notes
~~~~~~~~~~~~~~~~~

Integration changes
^^^^^^^^^^^^^^^^^^^

Release 1.4 lays out one RTL as two blocks: ``bfr`` for the single-radio chip,
in release 1.1's outline, and the derivative ``bfr-tri`` for the tri-band chip,
159.30 um square. Both have the ports, the register map and the behaviour of
release 1.3 (ID version 0x03, STORED_SLOT in STATUS bits 9:8), so software
treats them as release 1.3. Every view of both is new. The figures were those
of run 027, the record run of release 1.4.

For the single-radio chip, ``bfr`` is a new layout from synthesis with release
1.2's flow:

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
  the other spares. The test program takes the order, length and polarity of
  every chain from release 1.4's file: eight chains of 1,709 to 1,719
  flip-flops on core_clk (inverted) and 1,196 on mac_clk (run 027).

For the tri-band chip, the three instances are one layout, ``bfr-tri``, with
one outline, one pin map and one set of views (``views/bfr-tri/`` and the
level's built views). Its worst static drop at TT was 1.80% on VDD and 1.43%
on VSS (run 027), against about 1.78% estimated from the first placement
(specification, section Outline of bfr-tri).

Flow, layout and analysis
~~~~~~~~~~~~~~~~~~~~~~~~~

Layout of the two levels
^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.4 lays out the same synthesized netlist twice with the flow:
``bfr`` in release 1.1's outline, and ``bfr-tri``, 159.30 um square at 65%
utilization, with its own flow settings (``flow/config_tri.mk``) and macro
placement (``flow/macros_tri.tcl``). Every stage after the floorplan runs
with the same hooks and settings as ``bfr``, except that ``bfr-tri`` has no
spare groups by the register block and reads an RC fit to its own extraction.
In run 027, ``bfr`` has 55,548 standard cells and ``bfr-tri`` 55,839 (fill,
decap and taps left out), each with eight chains of 1,709 to 1,719
flip-flops on core_clk and 1,196 on mac_clk. The layout document's other
figures were then still those of release 1.0 (see Release 1.0).

The flow manual then described ``flow/config_tri.mk`` as changing four
things (utilization and aspect, the fixed outline, the macro placement and
the spare groups by the register block); it also sets
``LAYER_PARASITICS_FILE`` to ``flow/layer_rc_tri.tcl`` (commit 2177449).

Clock tree
^^^^^^^^^^

The first layout of ``bfr`` stopped in the tree stage with the top
corner-turn bank 33.6 ps ahead of its input registers at FF, under the guard
of 35 ps. On release 1.2 the routed lead had come out 8.2 to 13.4 ps over the
tree stage's estimate on all twelve banks, so the guard became 24 ps against
the routed target of 30 ps (run 026). Release 1.5 raised it to 25.5 ps.

Crosstalk and power
^^^^^^^^^^^^^^^^^^^

Crosstalk was first timed at TT for release 1.4; releases 1.1 and 1.2 had
been timed at SS and FF only (the TT rows of release 1.2 come from its
rebuild at release 1.3's commit, run 025). With the corner-turn lane read by
an unsigned index, sign-off's power of the macros at TT fell from 38.753 mW
(release 1.2, run 021) to 38.691 mW (``bfr``, run 027), 0.062 mW, as
estimated for the macro clock pins, and the whole block from 58.868 mW to
58.795 mW, the rest of the difference being the new layout.

Base layers
^^^^^^^^^^^

The digests ``signoff/bfr_base.digest`` and ``signoff/bfr_tri_base.digest``
were written from the databases of record of run 026 (137,425 and 118,495
instances), which run 027 checked again.

Hand-off views, interface and design review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hand-off views
^^^^^^^^^^^^^^

Each level of release 1.4 has its own views, built from its own routed design
by the same targets with ``LEVEL`` set: ``bfr`` in ``build/bfr/views``,
committed in ``views/``, and ``bfr-tri`` in ``build/bfr-tri/views``, committed
in ``views/bfr-tri/``. The views' check became one of each level's own checks
in ``make signoff``, and each level's sign-off configuration compares its
committed abstract and models with the ones that the run builds.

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

ECO 2's views and their make targets were retired from the mainline with the
rest of ECO 2, and release 1.3's commit (9b1c87f) rebuilds them.

Design review
^^^^^^^^^^^^^

The review of release 1.4's plan found T1 to T5. Release 1.4 lays out one RTL
as ``bfr`` and ``bfr-tri``. Its placement record is run 026 and its record run
is run 027.

Verification
~~~~~~~~~~~~

Verification changes
^^^^^^^^^^^^^^^^^^^^


Release 1.4 folds ECO 2 into the mainline RTL and benches and corrects the
corner turn's bank read request. The stored slot is part of ``bfr_regs``
(``pending_slot`` in the core domain, ``stored_slot`` behind STATUS bits 9:8),
and ID reads version 0x03. The testbench, the report delay bench and the
four-state bench are release 1.3's patched ones, and the twelve runs are
unchanged. The stored slot steps, the report delay checks and the own mutants of
release 1.3 then ran on rtl/ as it stood:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Target
     - Bad input
   * - report delay bench, both phases
     - ``make report-delay``
     - ``make report-delay-late`` (store event one core cycle late) and
       ``make report-delay-slot-late`` (STORED_SLOT one reg_clk cycle late)
   * - own mutants of the stored slot logic
     - ``make slot-mutants`` (tests/mutants/)
     - a patch that only rewords a comment, and one that does not apply
   * - ``store_single`` from random starts
     - ``make random-start``, ``make random-start-simulator``
     - ``make random-start-unheld``, ``make store-single-bad``

The fault tests/faults/slot_late.patch and the ten mutants are release 1.3's
patches made again against the folded RTL, with the same changes, and listed
under Mutants of the new logic. The late store event fault of release 1.1
(tests/faults/report_store_late.patch) did not apply after the fold, because
bfr_transform.sv now also drives the event's slot, and ``make
report-delay-late`` stopped at the rejected hunk. The patch now delays the slot
with the event.

The store_single assertion
^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.3 waited four edges after the register block's synchronized core
reset (``$past(core_rst_n, 4)``). That reset is the last stage of a pipeline
with arbitrary power-up values, so it can read released at the first edges,
before the low level of the port has reached it. Release 1.4 takes the enable
from ``core_in_reset`` (verification plan, section The store_single
assertion).

Verification results
^^^^^^^^^^^^^^^^^^^^


The runs were made on commits cacbc72 to 518919f, which share the RTL of
cacbc72. The function run, on 518919f, is ``signoff run signoff/bfr.toml
--only lock,design,bench,coverage,mutants --out build/signoff/function``
(``make ci-function``). The lock check compared the 6 locked files and found
none changed. Times are wall-clock, on four processors of a machine shared
with other work. The function run took 5 min 17 s, its checks running side by
side.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - bench, twelve runs
     - 12 of 12 pass, with the checks and core cycles of release 1.3 in every
       run (report_irq 113 checks, 283,747 core cycles), ``segment_cycles``
       24,142 at two units
     - 29.1 CPU seconds (``rtl_simulation_s``), bench check 145 s
   * - lines and branches
     - 1,561 of 1,564 (99.8%) and 824 of 827 (99.6%), the same three items
       not reached as in release 1.3
     - 151 s
   * - mutants, default draw
     - 30 of 30 over all modules and 20 of 20 in control logic, none on the
       stored slot lines
     - 316 s
   * - report delay bench (``make report-delay``)
     - pass in both phases, 121 checks and 16 stores, 91 checks and 12 stores
     - 2 s
   * - late store event (``make report-delay-late``)
     - fails as it must, 8 of 97 checks, ``irq`` at t + 4 where t + 2 is a
       reg_clk edge
     - 1 s
   * - late STORED_SLOT (``make report-delay-slot-late``)
     - fails as it must in both phases, 3 of 121 and 2 of 91 checks, each a
       STATUS read at t + 4 or t + 5 that gives the previous slot
     - 2 s
   * - own mutants (``make slot-mutants``)
     - 10 of 10 caught, at the same first failing checks as in release 1.3
     - 25 s
   * - four-state simulation (``make four-state``)
     - pass, 187 clock gates, 674 samples, no unknown
     - 1 s
   * - random starts in Verilator (``make random-start``)
     - 240 of 240 pass, seeds 27 and 58 of malformed included
     - 4 min 24 s build, 2 min 8 s of runs (507 CPU seconds)
   * - random starts in the four-state simulator (``make random-start-simulator``)
     - 240 of 240 pass
     - 3 min 6 s
   * - the first assertion (``make random-start-unheld``)
     - the sweep fails on ``store_single`` at 2 ns with seeds 27 and 58, as in
       release 1.3, and 58 of 60 pass
     - 3 min 54 s
   * - pending event never cleared (``make store-single-bad``)
     - ``store_single`` stops report_irq at 39,877 ns, at the second store
     - 3 min 22 s
   * - unit proofs (``make unit-equiv``)
     - corner turn against release 1.2 proved by k-induction, its covers
       ``second_bank_read`` reached at step 9 and ``written_read`` at step 17;
       SRAM wrappers and profile store against release 1.1 proved, the
       profile store's cover at step 17
     - 9 min 39 s; the corner turn's proof 9 min 38 s, its cover 8 min 6 s
   * - dropped write (``make unit-equiv-bad``)
     - every unit fails; the corner turn on ``port_rd_lane_data`` at step 17,
       the profile store on ``port_rd_data`` at step 17, the wrappers on
       ``rdata`` at step 11
     - 14 min 57 s; the corner turn 13 min 33 s, against 10 min 6 s in
       release 1.2

The run of ``make random-start-simulator`` with the first assertion (its
``RANDOM_START_FILES`` set to the copy of ``make random-start-unheld``) failed
malformed with seed 40 on ``store_single`` and passed the other 59, so that
sweep also fails on a power-up state that the assertion judges.

No counterexample was found. With one lane and the assumption ``lane_read``,
release 1.4's corner turn gives the same read data, job and status outputs as
release 1.2's from the same power-up, with the second bank read or without it.

Not checked, and known weaknesses:

- The first rising edge of core_clk is kept from ``store_single`` by how the
  simulators start ``$past``, not by the design. A simulator that gave
  ``$past`` the power-up value of its expression and sampled ``disable iff``
  as Verilator does would judge the power-up state at that edge. The check also assumes that ``core_rst_n`` is
  low at the first edge after power-up, as in every run of the testbench.
- The corner-turn proof is made with one lane (two butterfly units), as in
  release 1.2, and its base case of eight steps does not reach a read of a
  written word, which the cover reaches at step 17.
- The corner turn is compared with release 1.2's RTL, not its netlist. The
  free values cover any reading of the two places past the end, and the rest
  of that netlist rests on release 1.2's equivalence check.
- The bench on the netlists (sign-off's gatesim check) was not run.
- The mutants of sign-off's default draw fall on no line of the stored slot.
  Only the own mutants test that logic.

Release 1.3: ECO 2, the stored slot, metal-only
-----------------------------------------------

STATUS bits 9:8 (STORED_SLOT) give the slot of the latest profile store and
change at the reg_clk edge that sets REPORT for that store, and ID reads
version 0x03. SLOT_VALID leads STORED_SLOT by one or two reg_clk cycles, so
STORED_SLOT is current once REPORT reads 1 (interface, section Interrupt). The
change is made on release 1.2's routed database with its spare cells, on the
metal and via layers M1 to M5 and V1 to V4 alone, so a chip built from release
1.2's base layers takes it with new masks for those layers.

At release 1.3's commit, release 1.2's RTL, bench and scripts stay as they
are. The RTL and bench changes are patches in ``eco/`` that make applies to a
copy, and ``make eco2`` changes the routed database by the scripts in
``flow/eco2/`` (Release 1.3, section Metal-only ECO procedure). Before the ECO,
``make signoff`` checks the rebuilt release 1.2 against the committed digest
of its base layers (``signoff/bfr_release12_base.digest``). The run records
are 023 (layout), 024 and 025 (sign-off).

.. figure:: images/eco2.png

   ECO 2: used spares (yellow) and the 65 nets routed again (red), run 023.

.. list-table::
   :header-rows: 1
   :widths: 22 18 34 26

   * - Target of ECO 2
     - Goal
     - Release 1.3
     - Source
   * - Cells added, removed, moved or resized, fill and decap included
     - 0
     - 0, 0, 0, 0
     - sign-off ``frozen`` (base layers, placement, clock tree), run 023
   * - Spare cells used
     - counted, with what remains
     - 29 of 583: 4 flip-flops, 6 AOI21, 3 OAI21, 7 NOR2, 3 NAND2, 6 INV, in
       7 groups. 46 groups whole, 49 free flip-flops, farthest site 36.4 um
       from a free flip-flop and 28.6 um from a group with free gates
     - ``make eco2-spares-check``, run 023
   * - Nets routed again
     - at most 150
     - 65
     - sign-off ``frozen``, run 023
   * - Metal and via layers changed
     - none of M6 to M9 and their vias
     - M1 to M5 and V1 to V4. V5 and M6 to M9 unchanged
     - sign-off ``frozen`` layers, ``make eco2-layers``, run 023
   * - Setup at SS and hold at FF, with crosstalk, in ``func`` and ``shift``
     - at least 0
     - func +27.2 and +8.1 ps, shift +332.9 and +7.7 ps
     - ``make eco2-crosstalk``, run 023
   * - New flip-flops on a scan chain, scan shift through every chain
     - all
     - 4 of 4 on chain 2 (1,716 flip-flops), shift passes through all 8 chains
     - ``make eco2-check-scan``, ``make eco2-scan-shift``, run 023
   * - Power, IR drop, hold buffers
     - within 1% of release 1.2, no new hold buffer
     - 58.875 mW (+0.01%), 1.3196% (same), 1,063 (same)
     - sign-off goals ``power_mw`` and ``ir_drop_pct``,
       ``make eco2-hold-buffers``, run 023
   * - Standard cells' standby leakage at SS
     - at most 0.33 mW
     - 0.3269 mW
     - ``make eco2-standby-leakage``, run 023
   * - Equivalence of the ECO netlist with the patched RTL
     - proved
     - proved, 6 of 6 items
     - sign-off ``equiv``, run 023
   * - Sign-off of release 1.2 and of ECO 2
     - SIGNOFF PASS in both modes
     - SIGNOFF PASS at both levels, 30 checks passed each. ECO 2 setup
       +51.4 ps and hold +8.5 ps
     - ``make signoff SIGNOFF_FLAGS=--record``, run 024

The whole sign-off of run 024 (``--record``) gave the same figures at both
levels as run 023, and every own check of ECO 2 passed. Run 025 rebuilt
release 1.3 from a clean checkout of 9b1c87f with the release bars. It gave
SIGNOFF PASS at both levels with 31 checks passed each and the records within
2%, release 1.2's own checks passing but the listed correlation and ECO 2's
all passing, and both final DEFs the same byte for byte as runs 020 and 023,
in 81 minutes.

The patched bench checks STORED_SLOT after stores into each slot in both
reg_clk phases, reads STATUS at every reg_clk edge from the store to REPORT,
and covers core and register resets with stores before and after, a read at
the edge of the update and ID's version. The report delay bench checks that
STORED_SLOT changes at REPORT's edge and fails with one register more on the
slot's path (``make eco2-report-delay-late``), and ten mutants of the new
logic are caught (``make eco2-mutants``). The scan checks, the scan chain file
and the crosstalk analysis take the used spares as registers, and each fails
with a used spare's clock tied low again (``make eco2-faults``).

Closed for release 1.3:

- the release 1.2 review's findings: release 1.1's sentence on its figures
  back in its section, covers that reach a written word at the read-data port
  of the corner-turn and profile-store proofs with their dropped-write mutants
  failing at that port, and the corner-turn double read measured on release
  1.2 and traced to a signed index in the bank read request
- ECO 2 with its patched benches, own mutants and late-slot fault
- the base-layer digest of release 1.2 and its check
- the metal-only layout from spare cells
- the scan and clock-pin checks that take the used spares as registers, with
  their tied-clock faults
- the ECO's views and its sign-off

Known weaknesses at release 1.3, not targets (those of release 1.2's layout
included):

- ECO 2 took the spare flip-flops nearest the register block. The farthest
  row site from a free flip-flop is now 36.4 um (18.2 um in release 1.2), and
  no free spare flip-flop lies within 20 um of a reg_clk leaf.
- ECO 2's new registers keep the spare cells' names (``spare_g0_4_flop`` and
  so on). The scan chain file and ``runs/eco2/spares.tsv`` map them to
  ``u_regs.pending_slot`` and ``u_regs.stored_slot``.
- The ECO's ``store_single`` assertion waits four edges after the register
  block's core reset. A random start whose synchronized reset reads released
  for those edges before the port reset reaches it is not excluded (60 of 60
  seeds passed).
- TT was not timed with crosstalk.
- The hold margin rests on two layouts (release 1.0's and 1.2's). The
  difference of their losses (0.1 ps) stands in for a rebuild spread of hold.
- The unit proofs cover the corner turn at one lane (two butterfly units).
  Their depth of eight steps ends inside the reset, while a written word
  first reaches the read-data port of the corner turn or the profile store at
  step 17, where the covers reach it. A base case that deep took 11 minutes
  for the profile store alone. The corner turn's dropped-write run checks its
  ports only from that step on.
- Release 1.2's netlist, as release 1.1's, reads two corner-turn banks in each
  read cycle where the RTL reads one (0.763% against 0.509% of cycles,
  ``make macro-access``). The bank read request at ``rtl/bfr_corner_turn.sv``
  line 140 has a signed index that reads past the end of ``lane_enable`` for
  two of the four rotations, and synthesis took that unknown value as free.
  The outputs agree and sign-off's equivalence passed. The project's own
  equivalence check cannot see it, because its reference of the RTL makes the
  same choice. An unsigned index would save about 0.065 mW in sign-off's count
  and waits for the next layout (analysis of the routed design, section Macro
  access).
- The bench checks the profile bank enables at two butterfly units only.
- The clock-tree margin (35 ps) is 18 ps above its worst counted loss
  (16.6 ps in run 020).
- The bench's runs take 45 s in sign-off's count (ECO 2's patched bench
  41.3 s in run 024), over the 40 s that keeps gate-level runs and mutants
  quick.
- Power and IR drop rest on the SRAMs' typical-only Liberty views and
  sign-off's stated SRAM current, so they are estimates.

Specification
~~~~~~~~~~~~~

Register changes
^^^^^^^^^^^^^^^^

REPORT said that a profile was stored, but not in which slot, so software that
did not keep its own copy of SLOT_VALID could not tell a new store from an old
one, and after two stores in quick succession it could not tell which came
last. ECO 2 added STORED_SLOT (STATUS bits 9:8) and ID version 0x03. It was made
as a metal-only ECO on the routed database of release 1.2, with the spare cells
of that layout, so that a chip built from release 1.2's base layers needs new
masks only for the metal and via layers that the ECO touched.

``ev_profile_slot`` and the core register ``pending_slot`` were added beside
the store event of release 1.1, and STORED_SLOT loads ``pending_slot`` at the
reg_clk edge that sets REPORT. In release 1.3 ``pending_slot`` had no reset,
as now, and STORED_SLOT took the register reset alone. The four spare
flip-flops that held ``pending_slot`` and STORED_SLOT in the ECO joined scan
chain 2 beside the register block's own flip-flops (run 023).

Integration notes
~~~~~~~~~~~~~~~~~

Integration changes
^^^^^^^^^^^^^^^^^^^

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

For the SoC top:

- Nothing changed at the ports, pins, outline, supply pins or keep-out.
- The LEF abstract held release 1.2's pins and obstructions; only the order of
  the pins in the file differed (the supply pins first). The GDS, netlist,
  SPEF, timing models, SDC files, scan chain file and power summary were
  rebuilt from the ECO's routed database, and the committed LEF and Liberty
  views stood in ``views/eco2/``. Four clock leaves gained a sink each, and
  65 nets were routed again, so the top took release 1.3's timing models.
- Software tells release 1.3 by ID version 0x03.

Register change
^^^^^^^^^^^^^^^

ID reads version 0x03 in bits 15:8. STATUS bits 9:8 (STORED_SLOT) give the
slot of the latest profile store. STORED_SLOT changes at the reg_clk edge that
sets REPORT for the same store, so it is current once REPORT reads 1, and
SLOT_VALID leads it by one or two reg_clk cycles. A register reset clears
STORED_SLOT and a core reset keeps it.

Spares used and left
^^^^^^^^^^^^^^^^^^^^

The ECO used 29 spare cells of seven groups around the register block: four
flip-flops, six AOI21, three OAI21, seven NOR2, three NAND2 and six INV. Only
these lost their dont_touch mark. Their tie connections were cut, and every
input of a used gate carries a signal, so none stays tied. The spares that
remained (``runs/eco2/spares.tsv``, written by ``make eco2-spares-check``):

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
g1_5 (3) and g2_5 (1). The free flip-flops nearest the register block were
taken, so a later ECO there would have had to reach up to 36.4 um for a
flip-flop, against 18.2 um in release 1.2. Only g0_3 and g0_4 lay within 20 um
of a reg_clk leaf, and both were used.

Scan and test program
^^^^^^^^^^^^^^^^^^^^^

The four new registers are the spare flip-flops ``spare_g1_3_flop`` and
``spare_g2_5_flop`` (the slot held in the core_clk domain) and
``spare_g0_4_flop`` and ``spare_g0_3_flop`` (STORED_SLOT, reg_clk). Each is
clocked from the nearest leaf of its branch (ungated core_clk, or reg_clk),
and is stitched into scan chain 2 beside a register of the register block:
the first two follow ``u_regs.pending_profile_stored``, the other two follow
``u_regs.irq_report``. Chain 2 grew from 1,712 to 1,716 flip-flops and stayed
even, so its polarity at ``scan_out[2]`` was unchanged, and the longest chain
(chain 1, 1,718) was unchanged. The scan chain file of release 1.3 gives the
new order and names the 49 spare flip-flops that stay unchained.

Flow, layout and analysis
~~~~~~~~~~~~~~~~~~~~~~~~~

Metal-only ECO procedure
^^^^^^^^^^^^^^^^^^^^^^^^

The flow manual described the metal-only procedure as made for ECO 2 at
release 1.3's commit (9b1c87f). Since release 1.4, ECO 2 is folded into the
mainline RTL and bench, and its patches, scripts (``flow/eco2/``), make rules
(``eco2.mk``, ``eco2_checks.mk``), sign-off configuration
(``signoff/bfr_eco2.toml``) and release 1.2's digest are retired from the
mainline. Its scripts run at that commit: ``git checkout 9b1c87f && make
signoff`` rebuilds release 1.2, checks it against its digest and builds ECO 2
on it. A later metal-only ECO on a released level follows the same steps on
that level's released base layers.

ECO 2 (release 1.3) changes release 1.2's routed database on its metal and
via layers alone, with the spare cells of that layout. The RTL, bench and
four-state bench changes are patches in ``eco/``; ``make eco2-sources``
applies them to a copy in ``build/eco2/src`` and ``make eco2-synth``
synthesizes it as release 1.2 was. ``make eco2`` runs the steps below in the
flow variant ``eco2``, then the flow's final report and GDS merge, and copies
the results to ``build/eco2/final``. Each step is a session of its own that
writes what the next one reads.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Step
     - What it does
   * - ``flow/eco2/stored_slot.tcl``
     - chooses the spares, cuts their ties, connects the new logic and the
       scan links, writes the chain table, the used spares and the list of
       nets whose connections changed, and destroys those nets' wires
       (``eco2_edit.odb`` and ``.def``)
   * - ``flow/eco2/route_changed.tcl``
     - scratch session: every other routed net becomes a special net with its
       shapes as special wires, and the changed nets alone are routed
       globally and in detail on M2 to M5 (``eco2_route.def``)
   * - ``flow/eco2/splice_nets.py``
     - puts the changed nets' new wiring into the edited DEF in place of their
       entries; every other net keeps release 1.2's text
   * - ``flow/eco2/import.tcl``
     - reads the spliced DEF into a database with the libraries in release
       1.2's order and restores the dont_touch marks, which a DEF does not
       carry; the rule checks that the database writes the same DEF back
   * - ``flow/eco2/timing.tcl``
     - times the whole design at both corners on extracted wires, with the
       paths through the new cells, and counts slew and load violations

The router moves routed nets to make way, so routed in place it would change
wires far from the edit. Held as special wires, release 1.2's nets are only
obstacles to it. The changed nets are routed no higher than M5, and the edit
step stops if any net whose connections change has wire above M5, so that the
masks of V5 and M6 to M9 stay as they are. A register copy with wire above M5
is therefore not tapped: the active slot is taken from the D nets of
``ps_rd_slot`` rather than of ``drain_slot``, whose wires reach M6.

Every spare gate and its group's tie nets are dont_touch, so the database
refuses to cut a tie (review item S3). The edit clears the mark of a used gate
for good and that of a tie net only for the cut. Spare flip-flops carry no
mark, since the tree builder stops on a dont_touch register.

Spares are chosen for the whole logic at once. Each new cell first takes the
free spare that adds the least weighted wire to what is already chosen; moves
and swaps then go on while they shorten it. Wire is the half perimeter of each
new net and the distance from a cell to the nearest pin of each existing net
that it reads. The read path from the address ports, which arrives half a
reg_clk period late, weighs three times as much. A NOR2 or NAND2 may be served
by an AOI21 or OAI21 with two inputs joined, and an inverter by a NAND2 or
NOR2, at a price of 3 um, so that scarce kinds near the register block can go
to the read path. A first version that took the nearest spare of each kind in
turn spread the read path over four groups, and with neighbours timed it
missed setup at SS by 246 ps on ``u_regs.axil_rdata[9]`` (run 023).

Each new flip-flop takes the leaf nearest it of its neighbour's branch in the
register block (ungated core_clk, or reg_clk), as the patched RTL gives it,
the neighbour's scan enable, and follows the neighbour in its scan chain. A
spare flip-flop more than 20 um from every leaf pin of its branch is not
taken: a core_clk leaf stretched to a spare about 40 um away broke the clock
slew limit at TT (63.8 ps against 60, run 023).
Their synchronous reset and hold are gates in the D path. The used spares are
listed in ``spares_used.tsv`` beside the final files, and the scan checks, the
scan chain file and the crosstalk analysis take them as registers through
``USED_SPARES`` (Release 1.3, section Used spare flip-flops).

At 9b1c87f, ``make eco2-signoff`` (part of ``make signoff``) checks release
1.2's rebuilt database against its digest first, then builds the ECO, its views and the
layer report (``make eco2-layers``, ``runs/eco2/layers.txt``), and runs
sign-off with ``signoff/bfr_eco2.toml`` and the ECO's own checks
(``make eco2-own-verdict``). ``make eco2-picture`` draws the used spares and
the nets routed again (``doc/images/eco2.png``).

Base-layer digest of release 1.2
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The check was first made for release 1.2, at 9b1c87f. Its digest was made by
``make base-digest`` with ``FINAL_DIR`` set to the final folder of a rebuild
of release 1.2. Its DEF has the SHA-256 of runs 020
to 022 (0431c3586f22cdb31b81c0a78f2433d4768bea97e4b3fdff1db7963cf58bca8b). The
digest holds 136,852 instances of 261 masters, and 1,880 rows in 516 bands.
The tool versions in it are those installed when it was made, which are also
the ones in the logs of that rebuild. On the same database:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - ``make base-digest-check``
     - ``base digest: pass``, 136,852 instances in 516 row bands, versions and
       kit as in the digest
   * - ``make base-digest-bad``
     - cell ``_1965_`` moved from x 111834 to 111888. The check failed on
       ``row 246 at y 68.580 um`` and on the whole list, with 1 row, 0
       masters, 0 versions and 0 kit files differing.
   * - ``make base-digest-check PNR_VERSION='0.26.0 ...'``
     - failed on the version of the place-and-route tool alone
   * - check against a copy of the platform with one macro LEF changed
     - failed on ``lef/fakeram_256x64.lef`` alone

Hand-off views, interface and design review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hand-off views
^^^^^^^^^^^^^^

The views of release 1.3 were built from ECO 2's routed design (run 023) by
``make eco2-views VIEWS_RUN='run 023'`` into ``build/eco2/views``, checked by
``make eco2-check-views`` (the netlist against the patched RTL in
``build/eco2/src/rtl``) and committed in ``views/eco2/`` by ``make
eco2-commit-views``. Every check of the views passed on them. For the SoC top:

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

Design review
^^^^^^^^^^^^^

The review of ECO 2's plan found S1 to S4 (a second series of S rows, apart
from the plan's S1 to S6). Release 1.3 is release 1.2 with ECO 2 made on its
routed database by metal and via layers alone. Its layout is run 023, and its
sign-off runs are 024 (``--record``) and 025 (``--release``). Since release 1.4
the ECO's make targets run at release 1.3's commit (9b1c87f).

Interface
^^^^^^^^^

ECO 2 adds STATUS bits 9:8, STORED_SLOT, which read 0 before release 1.3,
and sets the ID version to 0x03. REPORT says that a profile was stored, and
from this release STORED_SLOT names the slot.

Verification
~~~~~~~~~~~~

Testbench changes
^^^^^^^^^^^^^^^^^


Release 1.3 adds STATUS.STORED_SLOT (bits 9:8) and ID version 0x03, as given in
"Courante-BFR resampler: interface", sections Registers and Interrupt. The
testbench and run list of release 1.2 stay as they are. The changes are the
patches ``eco/stored_slot_tb.patch`` (the top-level testbench) and
``eco/stored_slot_report_delay.patch`` (the report delay bench), which ``make
eco2-sources`` applies with the RTL and four-state patches to a copy in
build/eco2/src. ``signoff/bfr_eco2.toml`` runs that copy. The run list is not
patched, because it already holds the twelve runs that sign-off allows, so the
new checks are placed in three existing runs. The checks were written from the
interface. The RTL patch was read for the mutants below and for the assertion
named under Not checked.

Changes to the twelve runs
""""""""""""""""""""""""""

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Check
     - Runs
     - Release 1.3
   * - ID bits 15:8
     - every run, and ordering's reads at 0x00 and 0x02
     - 0x03 in place of 0x02
   * - STORED_SLOT after the power-up reset from a random start
     - resets_reg (both seeds)
     - reads 0
   * - STORED_SLOT after a store inside a register reset
     - report_irq
     - reads 0, so the reset cleared the slot 1 of the store before it and the
       dropped store loaded nothing
   * - stored slot steps
     - report_irq, after its release 1.1 steps
     - described below

Report delay bench
""""""""""""""""""

The report delay bench now sets the header's slot field of cb0 to 1 and 2 in
turn, watches the bank of the store in progress, and checks STORED_SLOT after
each store. Once the store lag is known, each store takes one read at REPORT's
expected edge or one reg_clk cycle later, either of IRQ_STATUS as before or of
STATUS. A STATUS read must show the previous store's slot at REPORT's edge and
this store's one cycle later, with the new slot valid at both. Each store takes
the read of its phase that was taken least often, and the run goes on until
each phase has had all four reads, at most 24 stores. The ``+reg_phase=0`` run
took 16 stores and the ``+reg_phase=1`` run 12, against 12 and 8 before.

``make eco2-report-delay`` runs the patched bench on the patched RTL in the
simulator in both phases. ``make eco2-report-delay-late`` applies
``eco/faults/slot_late.patch`` to a copy of the patched RTL, which passes
STORED_SLOT through one more reg_clk register before the read multiplexer, and
passes only if both runs exit nonzero with a STATUS read one cycle after
REPORT's edge that gives the previous slot, and end with BENCH FAIL. They did::

  check store 8: STATUS read taken at t + 5 gives STORED_SLOT = 2, expected 1: FAIL
  check store 14: STATUS read taken at t + 5 gives STORED_SLOT = 2, expected 1: FAIL
  check store 15: STATUS read taken at t + 4 gives STORED_SLOT = 1, expected 2: FAIL
  test report_delay: 121 checks, 3 failed, 16 stores, 160297 core cycles
  check store 9: STATUS read taken at t + 5 gives STORED_SLOT = 1, expected 2: FAIL
  check store 11: STATUS read taken at t + 4 gives STORED_SLOT = 1, expected 2: FAIL
  test report_delay: 91 checks, 2 failed, 12 stores, 120234 core cycles

With ``ECO_LATE_PATCH=eco/mutants/id_version.patch``, a change that the report
delay bench does not read, both runs passed and the target failed, as it must.


Mutants of the new logic
^^^^^^^^^^^^^^^^^^^^^^^^

Sign-off's default draw had none on the new lines, so ``make eco2-mutants``
applied each patch in ``eco/mutants/`` to a copy of the patched RTL and ran
report_irq in the simulator. Each of the ten was caught (the table stands in
the verification plan, section Coverage and mutants).

The target was seen to fail once with ``ECO_MUTANTS`` set to a patch that only
rewords a comment, ``eco/stored_slot_four_state.patch`` (which does not apply
to rtl/) and ``id_version``::

  comment_only: survived
  stored_slot_four_state: no verdict, the patch does not apply
  id_version: caught, check ID identifier and version = 0x42460200, expected 0x42460300: FAIL
  eco2-mutants: 1 of 3 caught

Used spare flip-flops
^^^^^^^^^^^^^^^^^^^^^


ECO 2 makes four of release 1.2's spare flip-flops into registers
(``u_regs.pending_slot`` and ``u_regs.stored_slot``), each clocked from a leaf
of the core_clk tree and stitched into chain 2. The scan checks and the clock
pin count of the crosstalk analysis leave the spare flip-flops out by their
prefix ``spare_``, so a used spare left with its clock tied low would pass
them unseen. They therefore read the ECO's list of used spares
(``spares_used.tsv``, given as ``USED_SPARES``, which is empty for release
1.2) and count the flip-flops in it as ordinary ones: each must lie on a chain
and be clocked from that chain's clock port. The spares that stay unused are
still left out, and each check fails if one of them is clocked. A name in the
list that is not a spare cell of the design stops the check. The scan shift
simulation and the views' scan check also trace the clock of every counted
flip-flop back through the tree's buffers and gates to its port. Release 1.2's
reports are unchanged by this.

.. list-table::
   :header-rows: 1

   * - Check on ECO 2 (report)
     - Result
     - The same with the first used spare's clock on its group's tie-low net
   * - scan chains against the stitch (``make eco2-check-scan``,
       ``runs/eco2/scan_check.txt``)
     - pass, 13,189 of 13,189 flip-flops on a chain, 4 used spares taken in,
       49 left out
     - ``make eco2-check-scan-tied``: chain 2 and the used spares fail on
       ``spare_g0_4_flop``
   * - scan shift (``make eco2-scan-shift``, ``runs/eco2/scan_shift.txt``)
     - pass, 8 of 8 chains, chain 2 of 1,716
     - ``make eco2-scan-shift-tied``: chain 2 does not shift, and the flip-flop
       is named without a clock
   * - scan file of the views (``make eco2-check-views-scan``,
       ``runs/eco2/views_scan.txt``)
     - pass
     - ``make eco2-check-views-scan-tied``: the flip-flop is named as not
       clocked by core_clk
   * - clock pins of the crosstalk analysis (``make eco2-crosstalk``,
       ``runs/eco2/crosstalk.tsv``)
     - 13,189 register, 12 macro and 187 gate clock pins clocked in both
       modes at SS and FF
     - ``make eco2-crosstalk-tied`` (shift at SS): fails on
       ``spare_g0_4_flop/CLK`` alone

Without the list, each of these checks fails on ECO 2's design, because its
four used spares are clocked and lie on chain 2. The clock pin count of release
1.2, which did not look at the spares that it left out, passed even the copy
with the tied clock.

Verification results
^^^^^^^^^^^^^^^^^^^^


From commit c785bd9. The function run is ``signoff run signoff/bfr_eco2.toml
--only lock,design,bench,coverage,mutants --out build/signoff/eco2_function``
(``make ci-eco2``), and the bench run, repeated on a quiet machine, ``--only
lock,design,bench --out build/signoff/eco2_bench``. The lock check found no
locked copy beside the working folder, so nothing was compared. CPU seconds are
Verilator's own figure for each run on one thread, with the runs of the
function run's binary repeated one after another from their ``.cmd`` files on
a quiet machine. The release 1.2 column is the unchanged testbench on the same
patched RTL, which fails only its ID checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Checks
     - Core cycles
     - CPU (s), release 1.2 bench
     - CPU (s)
   * - workload
     - pass
     - 20
     - 201,246
     - 2.8
     - 2.8
   * - ordering (two seeds)
     - pass
     - 87
     - 237,173 and 237,171
     - 3.4 and 3.3
     - 3.3 and 3.4
   * - backpressure
     - pass
     - 11
     - 67,195
     - 1.0
     - 1.0
   * - malformed
     - pass
     - 17
     - 81,135
     - 1.2
     - 1.2
   * - resets_core (two seeds)
     - pass
     - 36
     - 67,851 and 67,853
     - 1.0 and 1.0
     - 1.0 and 1.0
   * - resets_mac (two seeds)
     - pass
     - 58
     - 179,029 and 179,033
     - 2.5 and 2.5
     - 2.5 and 2.5
   * - resets_reg (two seeds)
     - pass
     - 41
     - 145,443 and 145,445
     - 2.0 and 2.1
     - 2.1 and 2.1
   * - report_irq
     - pass
     - 113
     - 283,747
     - 2.0
     - 4.0

The twelve runs take 26.8 s together against 24.8 s for the release 1.2 bench,
so the new checks add 2.0 s, all in report_irq, whose run grows from 146,578
to 283,747 core cycles. The bench run gave ``rtl_simulation_s`` 27.1 s and
passed 16 of 16 items in 43 s, and the function run, on a machine shared with
other work, 35.7 s. Both report delay runs passed in the function run's
coverage and mutant checks and in the simulator.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lines
     - 1,559 of 1,562 (99.8%), the same three not reached as in release 1.2
   * - branches
     - 824 of 827 (99.6%), the same three
   * - mutants, default draw
     - 30 of 30 over all modules and 20 of 20 in control logic, none on the
       new lines
   * - mutants, ``--seed 1``
     - 26 of 30 and 18 of 20, none on the new lines
   * - mutants, ``--seed 2``
     - 29 of 30 and 16 of 20. One mutant on the new lines (bit 0 of the value
       loaded into STORED_SLOT stuck at 1) was caught by resets_reg
   * - own mutants (``make eco2-mutants``, 15 s)
     - 10 of 10
   * - late slot (``make eco2-report-delay-late``)
     - fails as it must, in both phases

The survivors of the two extra draws are all in release 1.2 logic:
bfr_bfly_unit.sv:508 and :44, bfr_pc_egress.sv:27, bfr_profile_store.sv:25 and
:39 and bfr_phase_align.sv:58 with seed 1, and bfr_xform_ctrl.sv:186 (bit 2 of
slot 2's window start copy) and :640, bfr_corner_turn.sv:47,
bfr_bfly_unit.sv:261 and bfr_angle_decode.sv:127 with seed 2. No better test
was written for them in this release.

The twelve runs also pass in the four-state simulator in four-state mode, with the
reset runs started from random register values in ``bfr_top``.

Not checked, and known weaknesses:

- The assertion ``store_single`` of the RTL patch was first not held off until
  the reset had acted. From a random start it failed at the first core_clk
  edge (2 ns), before the synchronized resets reach the register block, with
  seeds 27 and 58 of 1 to 60 (``+verilator+rand+reset+2``, ``+test=malformed``).
  It now waits, as release 1.2's assertions do, until the register block's
  core reset has been released for four edges. The same 60 seeds then all
  passed. A start in which the synchronized reset reads released for four
  edges before the port reset reaches it is not excluded by this. Release 1.4
  takes the enable from ``core_in_reset`` (Release 1.4, section Verification changes).
- The bench on the synthesized and final netlists (sign-off's gatesim check).
- A store inside a core reset at the store edge with a slot other than the one
  STORED_SLOT already names. The release 1.1 steps do this with slot 1 only.
- The phases of the pairs rest on the transform being held by the stalled
  precoder. The coverage check fails if they do not alternate.
- ``STORE_LAG`` is the constant of the release 1.1 bench. A design whose lag
  differs fails the reads around every store, which does not tell that cause
  from a wrong SLOT_VALID.

Release 1.2: power recovery
---------------------------

Release 1.2 is a new layout of release 1.1's function, from synthesis on, in
release 1.1's outline and with its ports, pins and pin order. Each SRAM
macro's clock passes only the edges of an access, and each read-data register
is clocked only in the cycle after a read (the rows "macro clock pins" and
"read-data registers" of the power report, run record 019). The macro clock is
scheduled ahead of the macros' input registers, leakage recovery moves cells
with slack to slower threshold voltages after the clock tree, the scan chains
keep the registers of one clock gate together, hold repair pays one derived
margin, and spare cells stand in 53 groups over the block. The unit proofs
show the changed units equal to release 1.1's at their ports. The run records
are 019 (power report), 020 (layout) and 021 and 022 (sign-off).

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 24 22

   * - Target
     - Release 1.1
     - Goal
     - Release 1.2
     - Source
   * - Sign-off power at TT on the workload (``power.macro_mw`` unchanged)
     - 94.85 mW
     - at most 64 mW
     - 58.87 mW
     - sign-off goal ``power_mw``, run 021
   * - Standard cells' standby leakage at SS
     - 0.494 mW
     - at most 0.33 mW
     - 0.327 mW
     - ``make standby-leakage``, run 021
   * - Hold buffers
     - 4,976
     - at most 2,000
     - 1,063 (none at macro inputs)
     - ``make hold-buffers``, run 021
   * - Macro clock pin ahead of its input registers at FF
     - not planned
     - at least 30 ps
     - 48.2 to 66.8 ps (58.2 to 83.5 ps at SS)
     - ``make clock-report``, run 021
   * - Spare cells
     - none
     - about 1% of the cells, every site within about 20 um of a group
     - 583 cells in 53 groups, 1.08% of the logic cells, farthest site 18.2 um
     - ``make spares-check``, run 021
   * - Setup at SS and hold at FF with crosstalk timed
     - func only: +20.8 and +9.6 ps
     - at least 0 in ``func`` and ``shift``
     - func +28.8 and +8.1 ps, shift +333.7 and +7.7 ps
     - ``make crosstalk-check``, run 021
   * - Outline, ports, pin positions and order
     - as routed
     - unchanged
     - unchanged
     - sign-off ``frozen`` against release 1.1's pins, run 021
   * - Every other target of the specification
     - met
     - met, SIGNOFF PASS in both modes
     - SIGNOFF PASS
     - ``signoff run``, run 021
   * - Changed units equal to release 1.1's at their ports
     - none set
     - proved, each proof failing on a dropped write
     - 4 of 4 proved, 4 of 4 failing on their mutant
     - ``make unit-equiv``, ``make unit-equiv-bad``

Release 1.2's figures come from runs 020 and 021. Run 022 rebuilt release 1.2
from a clean checkout of 80bbef6 with the release bars. It gave SIGNOFF PASS
with 31 checks passed and its record within 2%, every own check passing but
the listed correlation, and the final DEF the same byte for byte as run 020's.
CI passed on the same commit in 707 s.

The open item of releases 1.2 and 1.3 is correlation, wire capacitance at
global route against extraction. The flow's own estimate puts 59.9% of the
4,393 nets over 20 um within 10% on release 1.2's layout, against 95%
(run 020, 55.3% on release 1.0's layout in run 013). The best of three
attempts, a factor for each net from global-route usage, pin access and its
share of M2 and M3, reached 67.4% on release 1.0's layout. It stays out of the
flow because the router's estimator takes one value per layer (flow manual,
section Wire RC). Even routed lengths with each net's routed density reach
only 67.1%, so the cause is the exact shape of each net's neighbours, which no
estimate before detailed routing has. The slack part of the target is met,
the largest difference of the worst 500 endpoint slacks being 6.8 ps.

Closed for release 1.2:

- ECO 1 folded into the mainline RTL, bench and documents
- the power report of release 1.1 (run record 019)
- the gated SRAM clocks and read registers with their unit proofs and RTL
  assertions
- the report delay bench, which found that the earlier aim was one cycle off
  because the top-level bench stamps an ``irq`` rise one core cycle late, with
  RTL and interface in agreement
- the new layout in release 1.1's outline and pins with the early macro clock,
  leakage recovery, the derived hold margin, chains grouped by clock gate and
  spare cells
- crosstalk in both modes
- the hand-off views of release 1.2 and their checks, with the bad-netlist
  demonstration of the views' equivalence deciding in 212 s of its 540 s
  budget without the synthesis hints (418 s on release 1.0)
- sign-off runs in which ``signoff`` gives SIGNOFF PASS

The flow's own checks of release 1.2 were rerun on the new layout: stage
margins, correlation, SLVT share, utilization, floorplan, scan, scan shift,
four-state and IR drop.

Findings of release 1.2 that differ from the plan:

- About 4,400 of release 1.1's 4,976 hold buffers were thought to sit at the
  macro inputs. Measured, 553 did and 3,763 sat on scan links between two
  clock branches (run record 019), so the early macro clock alone could not
  reach 2,000, and the chains were grouped by clock gate.
- With sign-off's shift constraints the place-and-route timer still clocked
  every gated register and macro on release 1.1, so the failing case of
  review row P5 was not seen. The shift analysis leaves ``scan_en`` free
  anyway, and fails on any unclocked clock pin.
- Run 016's database of record was routed on 8 threads, not 4, because
  ``make signoff`` passed the layout's thread count to the ECO. Its run record
  now names the database and run of each figure.

Specification
~~~~~~~~~~~~~

Memories
^^^^^^^^

From release 1.2 the SRAM wrapper passes the macro's clock through a clock
gate of its own, opened for the edge of an access, and clocks the read-data
register through a second gate, opened only in the cycle after a read. The
macro clock is scheduled ahead of the macros' input registers from the same
release.

Integration notes
~~~~~~~~~~~~~~~~~

Integration changes
^^^^^^^^^^^^^^^^^^^

Release 1.2 is a new layout of release 1.1's function that recovers power.
The outline, ports, pin positions, pin layers and pin order are those of
release 1.1, and sign-off's ``frozen`` check holds them to a file written from
release 1.1's final database, so the SoC floorplan and the top's wiring did
not change. From release 1.2 ``flow/pins.tcl`` places each pin at its place
in release 1.1. The figures come from run 020 (commit c676bd0) and the whole
sign-off of run 021.

- Nothing changed at the ports, pins, outline, supply pins or keep-out.
- The GDS, LEF abstract, netlist, SPEF, timing models, SDC files, scan chain
  file and power summary were all rebuilt from release 1.2's routed design,
  and the top took every one of them from ``views/`` and the views of release
  1.2 together.
- The scan chain file names the spare flip-flops as unchained. The chains
  kept their number, ports and clocks, but their order and length differed
  from release 1.1 (the registers behind one clock gate now stand together),
  so the test program took the order, length and polarity of every chain from
  release 1.2's file.
- ID still read version 0x02, since the function was that of release 1.1.

Power
^^^^^

Each SRAM macro's clock passes only the edges of an access, and each macro's
64-bit read-data register is clocked only in the cycle after a read. In
release 1.1 the macros' clock pins drew 36.2 mW of the 94.85 mW at TT on the
workload, charged on every edge whether ``ce`` was high or not, at an access
duty of 0.51% for a corner-turn bank and 8.40% for a profile bank (run record
019). The specification's SRAM current (3 mA a macro, 36.0 mW) is added by
sign-off for every macro whatever it does, so it stayed in the figure
unchanged. Cells' standby leakage at SS fell from 0.494 mW to 0.327 mW,
because leakage recovery moved cells with slack to spare to slower threshold
voltages (SLVT cells from 7,348 to 3,965). The top's supply plan needed no
change, since the block drew less than before.

Macro clock schedule
^^^^^^^^^^^^^^^^^^^^

Each macro's clock gate hangs by a drive buffer of its own on the clock root
net of core_clk, so that the macro pin arrives ahead of the registers that
drive its inputs. Measured on release 1.2's routed design (``make
clock-report``):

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

The release 1.2 timing models replaced those of release 1.1. The 1,063 hold
buffers of release 1.2 (release 1.1: 4,976) changed the block's internal hold
only.

Spare cells
^^^^^^^^^^^

The block held 53 groups of spare cells for metal-only ECOs, 583 cells in all
(1.08% of the 53,565 logic cells), and every row site lay within 18.2 um of a
group. Each group held eleven cells: one SDFHx1 scan flip-flop, TIEHIx1 and
TIELOx1, two INVx1, two NAND2x1, two NOR2x1, one AOI21x1 and one OAI21x1. The
scan chain file named the 53 spare flip-flops as unchained. The centres of the
groups, from ``runs/spares.tsv`` as ``make spares-check`` wrote it from the
routed design of run 020:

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

Verification results
^^^^^^^^^^^^^^^^^^^^

The project's crosstalk analysis of release 1.2 (run 020), with ``scan_en`` and
``test_mode`` free at the shift clocking, gave setup at SS of +28.8 ps (func)
and +333.7 ps (shift) and hold at FF of +8.1 and +7.7 ps, every register, gate
and macro clock pin clocked. TT was not timed with it.

Flow, layout and analysis
~~~~~~~~~~~~~~~~~~~~~~~~~

Flow
^^^^

In the layout of release 1.2 every macro clock gate hangs on the clock root
net, which was the only trunk net early enough, and the leads after the tree
were 35.7 to 54.0 ps at the fast corner and 51.4 to 80.6 ps at the slow one.
Leakage recovery took 12,259 steps on 9,916 cells and 970 back, and the SLVT
cells fell from 7,348 to 3,965 and the LVT cells from 15,167 to 10,849. The
hold margin fell from 10 ps (releases 1.0 and 1.1, which the tool reported as
a margin paid twice on top of the neighbours' share) to 5 ps, derived from the
spread of hold slack against extraction. One level took 54 minutes from a
clean checkout of release 1.2 (run 022). The committed digest of release 1.2
was 55 kB.

Crosstalk
^^^^^^^^^

Release 1.2 gates each macro clock and each read-data register. The check
reads the macro pins and registers themselves, so those gates need nothing
of their own. The 53 spare flip-flops have their clock tied low, so that the
tree skips them, and are counted apart. On release 1.2's routed design (run
020, ``make crosstalk-check``), every one of 13,238 register, 12 macro and
187 gate clock pins was clocked in both modes:

.. list-table::
   :header-rows: 1

   * - Release 1.2
     - Setup, plain
     - Setup, with crosstalk
     - Hold, plain
     - Hold, with crosstalk
   * - func at SS
     - +50.8 ps
     - +28.8 ps
     - +23.5 ps
     - +22.1 ps
   * - func at TT
     - +197.7 ps
     - +186.9 ps
     - +15.9 ps
     - +15.0 ps
   * - func at FF
     - +271.1 ps
     - +262.7 ps
     - +8.7 ps
     - +8.1 ps
   * - shift at SS
     - +487.8 ps
     - +333.7 ps
     - +23.5 ps
     - +21.4 ps
   * - shift at TT
     - +625.4 ps
     - +522.9 ps
     - +15.9 ps
     - +14.5 ps
   * - shift at FF
     - +697.4 ps
     - +619.5 ps
     - +8.7 ps
     - +7.7 ps

Setup at SS and hold at FF with crosstalk timed are met in both modes, which
is release 1.2's target. The macro inputs hold without a hold buffer, because
each macro pin leads its input registers by 48.2 to 66.8 ps at FF. The TT rows
were timed later, on release 1.2's layout as rebuilt at release 1.3's commit
(run 025, final DEF the same as run 020's), where the SS and FF rows came out
as above.

Power
^^^^^

Sign-off's power of release 1.2 at TT on the workload is 58.87 mW (run 020),
against 94.85 mW for release 1.1 (run record 019 splits that figure). The
specification's SRAM current of 36.0 mW stays as it was, and the macros'
clock pins now draw only for the edges of an access. The standard cells'
standby leakage at SS (``make standby-leakage``, the place-and-route tool's
timer with no activity, taps, fill and decap included) fell from 0.4937 mW to
0.3269 mW:

.. list-table::
   :header-rows: 1

   * - Standby leakage at SS (mW)
     - Release 1.1
     - Release 1.2
   * - LVT
     - 0.0871
     - 0.0574
   * - RVT
     - 0.0701
     - 0.0755
   * - SLVT
     - 0.3365
     - 0.1940
   * - total
     - 0.4937
     - 0.3269

Leakage recovery after the clock tree moved 9,916 cells to slower threshold
voltages (flow manual, section Clock tree). The SLVT cells left, 3,965, lie on
paths within the clock-tree stage's 35 ps margin, so the target of 0.33 mW is
met by 0.003 mW only. The OpenROAD timer reads the same cells of release 1.1
at 0.548 mW, all of the difference in SLVT, and the cause was not found (run
record 019).

Macro access
^^^^^^^^^^^^

Release 1.2 gated each macro's clock, so a macro's Liberty power follows the
cycles in which its ``ce`` is high. On release 1.2's final netlist (the final
DEF of runs 020 to 022) the bench passed, and both runs of ``make
macro-access`` took 201,248 core cycles:

.. list-table::
   :header-rows: 1

   * - Macros (figures for each)
     - Cycles with ``ce`` high, RTL
     - Cycles with ``ce`` high, netlist
     - Duty, RTL
     - Duty, netlist
     - Clock edges, RTL
     - Clock edges, netlist
   * - corner-turn banks 0 to 3
     - 1,024
     - 1,536
     - 0.509%
     - 0.763%
     - 1,051
     - 1,561
   * - corner-turn banks 4 to 7
     - 1,024
     - 1,538 to 1,539
     - 0.509%
     - 0.764 to 0.765%
     - 1,051
     - 1,562 to 1,563
   * - profile-store banks 0 to 2
     - 16,896
     - 16,896
     - 8.396%
     - 8.396%
     - 16,923
     - 16,921
   * - profile-store bank 3
     - 16,896
     - 16,900
     - 8.396%
     - 8.398%
     - 16,923
     - 16,923

In the RTL a corner-turn bank takes 512 writes and 512 reads, and a
profile-store bank 512 writes and 16,384 reads. The netlist reads each
corner-turn bank 1,024 times. Each clock passes 25 to 27 edges more than its
accesses, in the core reset at the start, which holds every functional clock
gate open. The netlist's few extra cycles on banks 4 to 7 and profile-store
bank 3 fall in the first 4 ns, before the reset reaches their registers,
because its flip-flops start from other values than the RTL's (seen in a
short run with every net dumped). Release 1.1 gave the same duties (run
record 019), and sign-off's own netlist run of release 1.2 gives the
corner-turn banks 0.763% as well.

Each corner-turn bank's read request is set from the lane that reads it
(``rtl/bfr_corner_turn.sv``, line 140)::

    bank_read[bank] <= rd_valid & lane_enable[2'(bank - int'(rd_tone[2:1]))];

A size cast keeps the signedness of its operand (IEEE 1800-2017, 6.24.1), and
``bank - int'(rd_tone[2:1])`` is a signed ``int``, so the index is a signed
2-bit value from -2 to 1. For two of the four rotations of each bank it is
negative, and the read lies outside ``[3:0]`` and gives x. The bench's
two-state simulator reads 0 there (the four-state simulator gives x), so the
RTL requests bank b only when ``rd_tone[2:1]`` equals b. Synthesis takes the x
as a free value, warns at this line, and from its first stage on reads
``lane_enable`` through bit 0 of the index alone. With two butterfly units the
corner turn has one lane, and each request then depends on ``rd_tone[1]``
alone. Bank b is also requested when ``rd_tone[2:1]`` equals b xor 2, one of
its two rotations with x. Release 1.2's final netlist holds these cells:

.. list-table::
   :header-rows: 1

   * - Flip-flops (``u_transform.u_corner_turn``)
     - D net
     - Driver
     - Function
   * - ``bank_read[0]$_SDFF_PP0_``, ``bank_read[2]$_SDFF_PP0_``
     - ``_2139_``
     - AND3x1 ``_3131_``
     - ``rd_valid & lane_enable[0] & rst_n & ~rd_tone[1]``
   * - ``bank_read[1]$_SDFF_PP0_``, ``bank_read[3]$_SDFF_PP0_``
     - ``_2140_``
     - AND3x1 ``_3132_``
     - ``rd_valid & lane_enable[0] & rst_n & rd_tone[1]``

Both gates take net ``_2138_`` (AND2x2 ``_3130_`` of ``ct_rd_valid`` and the
core reset register) and net ``_1936_`` (``ct_rd_lane_enable``). Gate
``_3132_`` takes ``ct_rd_tone[1]`` through net ``net869``, and ``_3131_`` its
inverse through INVx2 ``_2416_``. No cone holds ``ct_rd_tone[2]``. The four
flip-flops remain only because synthesis keeps every register by name. The
corner turn synthesized alone keeps two.

Every read cycle thus reads two banks of the read buffer (b and b xor 2)
where the RTL reads one. The outputs do not change, because the lane select
behind the read registers takes only bank ``{select_buffer,
select_rotation}``, the one that the RTL reads. The other word loads its own
bank's read-data register and is never taken, and a write to that bank in the
same cycle still wins its ``ce``. The lane-read assertion asks only that the
addressed bank was read. The equivalence check cannot see the difference,
because the reference of the RTL is written by the synthesis tool's own
reader, which reads the index through its bit 0 in the same way and lists the
place among its findings as an x.

An unsigned index at line 140 removes the extra reads, for example
``lane_enable[2'(unsigned'(bank - int'(rd_tone[2:1])))]``, or a ``logic
[1:0]`` lane as in the address loop below it. Synthesized alone at one lane,
the corner turn with that line keeps four requests, each with ``rd_tone[2]``
in its cone, and synthesis gives no warning. A synthesis setting that reads
such short signed indexes as unsigned does the same on the line as released.
Either way the netlist changes, so the fix waits for the next layout. Two
other reads that synthesis flags past an end (``bfr_angle_decode.sv`` line
173, ``bfr_pc_egress.sv`` line 71) were not examined.

The fix would save the power of the extra reads. From sign-off's instance
table of release 1.2 at TT (run 020):

.. list-table::
   :header-rows: 1

   * - Corner-turn part
     - Power
     - Share due to the extra reads
     - Saving
   * - macro clock pins (2.69 pJ for each edge that a gate passes)
     - 0.188 mW
     - 512 of 1,561 passed edges
     - 0.062 mW
   * - read-data registers and their clock gates
     - 0.010 mW
     - half of the register loads
     - about 0.003 mW
   * - outputs of the macro clock gates
     - 0.001 mW
     - a third
     - below 0.001 mW
   * - lane select and other logic
     - 0.016 mW
     - not separated
     - not counted
   * - total
     -
     -
     - about 0.065 mW

That is 0.11% of the 58.87 mW. Sign-off adds the specification's SRAM current
whatever a macro does, so its figure holds no array current for the extra
reads. Taken as the current at one access each cycle (2.5 mW at 1.12 GHz,
2.23 pJ an access), the 4,096 extra reads of the workload would draw another
0.051 mW, so the fix saves at most about 0.12 mW on this workload. The SRAM
figures rest on the typical-only Liberty view and are estimates.

Hand-off views, interface and design review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hand-off views
^^^^^^^^^^^^^^

The views of release 1.2 were built by the same targets from release 1.2's
routed design (run 020) and committed in ``views/``, and every check of the
views passed on them in run 020. For the SoC top:

- The abstract is the same as release 1.1's, byte for byte, since release 1.2
  keeps every pin, the outline and the obstructions.
- The timing models are new, and each is checked against its own block.
- The scan file gives the chains in a new order and new lengths (registers of
  one clock gate stand together), and, from this release on, ends with the
  53 spare flip-flops, named as unchained.
- The power and drop summary of run 020 gives a worst drop of 1.32% on VDD
  and VSS (release 1.1: 2.29% and 2.40%).

Verification results
^^^^^^^^^^^^^^^^^^^^

On release 1.2's netlist the views' bad-netlist run, where the register's D
input is reached through the hold buffer ``hold6693``, which the generator
passes through, found the difference in 212 s on 4 threads, 39% of its 540 s
budget, with a whole sign-off running beside it::

  build/bfr/views/bad_netlist/bfr_top.v: input B of \u_regs._1166_ (NOR2x1_ASAP7_75t_R), net \u_regs._0582_, inverted in the D cone of \u_regs.axil_rvalid$_SDFF_PP0_
  bad netlist: exit 1, difference at axil_rvalid in frame 17, 212 s

Design review
^^^^^^^^^^^^^

The review of release 1.2's power recovery plan, against the requirements and
the whole plan, found P1 to P5. Release 1.2 is a new layout of release 1.1's
function, and its sign-off runs are 021 (``--record``) and 022
(``--release``).

Interface
^^^^^^^^^

The register map is release 1.1's, with ID version 0x02.

Verification
~~~~~~~~~~~~

Report delay bench
^^^^^^^^^^^^^^^^^^

The report delay bench was added in release 1.2 to check the rule of the
interface, section Interrupt, that REPORT and ``irq`` are set at whichever of
t + 2 and t + 3 is a reg_clk edge. Its first version sent cb0 into slot 1 only
and read IRQ_STATUS alone.

Measured delays
"""""""""""""""

.. list-table::
   :header-rows: 1

   * - Run
     - Stores
     - Delay, t + 2 a reg_clk edge
     - Delay, t + 3 a reg_clk edge
     - Checks
     - Core cycles
   * - ``+reg_phase=0``
     - 12
     - 2 (4 stores)
     - 3 (8 stores)
     - 75 passed
     - 120,229
   * - ``+reg_phase=1``
     - 8
     - 2 (4 stores)
     - 3 (4 stores)
     - 51 passed
     - 80,168

Delays are in core cycles from edge t. In both runs SLOT_VALID[1] was set
2,014 core cycles after the first profile write of the ingest and 2 after the
last. ``make report-delay`` (the simulator) and the coverage run
``build/signoff/a1_function`` (Verilator) printed the same figures. The RTL
meets the interface, and neither the interface nor the RTL was changed.

Cause of the earlier one-cycle error
""""""""""""""""""""""""""""""""""""

``release_valid`` is high in the first core cycle in which SLOT_VALID reads 1.
It sets ``pending_profile_stored`` at edge t + 1, and the register side takes
that flag at the next reg_clk edge, which is t + 2 or t + 3. The error lay in
how the report_irq run's monitor was read. It samples ``irq`` at the falling
core edge before each reg_clk edge and stamps a rise with that core cycle,
which is one cycle after the reg_clk edge that set ``irq``. Its offset of 5
cycles from the last profile write W was taken as the edge. With the lag of two
cycles that put REPORT at t + 3, and in the second version of the core reset
at the store it gave a lag of three cycles. Two stores of the ``+reg_phase=0``
run show both cases. A copy of the bench (in build/, not committed) that
also reads the net ``slot_valid`` inside the block and stamps ``irq`` as that
monitor does gave the stamps below, and the same edge t as the register reads
for every store.

.. list-table::
   :header-rows: 1

   * - Last write W
     - SLOT_VALID set, t
     - ``irq`` set
     - report_irq's stamp
   * - 10028
     - 10030
     - 10033 (t + 3)
     - 10034 (W + 6)
   * - 20043
     - 20045
     - 20047 (t + 2)
     - 20048 (W + 5)

So t = W + 2, as the constant ``STORE_LAG`` of the top-level testbench
assumes, and the monitor's offsets are 5 and 6 cycles for delays of 2 and 3.

Failing run
"""""""""""

``make report-delay-late`` copies rtl/ into build/report_delay/late, applies
tests/faults/report_store_late.patch, which puts one more register on
``ev_profile_stored`` in bfr_transform.sv, and runs the bench with
``+reg_phase=0``. The target passes only if the run exits nonzero with the
delay check failed. It did::

  check store 7: IRQ_STATUS read taken at t + 4 gives REPORT = 0, expected 1: FAIL
  check store 1: first write 18031, last write 20043, SLOT_VALID[1] set at 20045, reg_clk edge at t + 2, irq set at t + 4, expected t + 2: FAIL
  check store 4: first write 48073, last write 50085, SLOT_VALID[1] set at 50087, reg_clk edge at t + 2, irq set at t + 4, expected t + 2: FAIL
  check store 6: first write 68105, last write 70117, SLOT_VALID[1] set at 70119, reg_clk edge at t + 2, irq set at t + 4, expected t + 2: FAIL
  check store 7: first write 78119, last write 80131, SLOT_VALID[1] set at 80133, reg_clk edge at t + 2, irq set at t + 4, expected t + 2: FAIL
  report delay, reg_clk edge at t + 2: 4 4 4 4 core cycles
  report delay, reg_clk edge at t + 3: 3 3 3 3 3 core cycles
  test report_delay: 56 checks, 5 failed, 9 stores, 90175 core cycles
  BENCH FAIL

The five stores with a reg_clk edge at t + 3 still pass, because the late flag
reaches that same edge. A delay one cycle too long shows only in the other
phase, which is why the run must see both.

Sign-off
""""""""

The bench is an ``[[extra_bench]]`` of signoff/bfr.toml with the runs
``+reg_phase=0`` and ``+reg_phase=1``. Sign-off runs an extra bench in its
coverage and mutant checks, not in its bench check, so
``signoff run signoff/bfr.toml --only lock,design,bench --out
build/signoff/a1`` ran the twelve runs of the top-level testbench only (the
lock check had no locked copy to compare with in that working folder)::

  PASS  design       14 of 14 items passed, 4 s
  PASS  bench        16 of 16 items passed, 45 s

``signoff run signoff/bfr.toml --only design,coverage,mutants --out
build/signoff/a1_function`` ran both benches, and both new runs ended with
BENCH PASS, also on the mutant check's flattened design with no mutant on::

  PASS  coverage     3 of 3 items passed, 117 s
  PASS  mutants      2 of 2 items passed, 342 s

Lines reached were 1,551 of 1,554 and branches 819 of 822, and 30 of 30 and 20
of 20 mutants were caught. No mutant was caught first by the new bench. A first
version that took t from the net ``slot_valid`` inside the block did not build
on that flattened design, which is why the bench finds t through the register
port.

Not checked:

- The lock check, which found no locked files beside the checkout it ran in.
- The bench on the synthesized and final netlists (sign-off's gatesim check).
- The assumption that the lag from the first profile write to the store is
  the same in every ingest. The bench checks only that the span from the first
  write to the last is.
- Other slots than slot 1, and store events closer together than one ingest.


Unit proofs and assertions
^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.2 gated the clock of every SRAM macro and of its read-data
register, so each of the four units was proved sequentially equal to its
release 1.1 version (commit ac7018b) at its own ports, and assertions in the RTL
check the gating. The equivalence checker of the flow was tried first on the
profile store. It reads the candidate as a synthesized netlist and refused
release 1.2's RTL in the reference form (tools/excerpts/unit_equiv.txt), and
with the macros as black boxes it compares them at their pins, which cannot
show that a gated macro clock drops no write.

A first version of the user assertions without the wait for the reset failed
resets_reg (``build/signoff/assert1``) in the third nanosecond, before the
synchronized reset had reached the profile store. With the wait, sign-off's
bench gave 16 of 16 in 45 s (``build/signoff/assert3``), and the eight tests in
the four-state simulator (``make unit-bench``) ended with BENCH PASS. A run of
the workload in Verilator on the mutant ``read_edge_128`` stopped at
``read_edge``, and ``make unit-assert-bad`` stopped each of the seven mutants
at its assertion. These runs were made on commit dfae44f, on release 1.2's
RTL.

Results
"""""""

The runs below were made on commit dfae44f, on a machine with a load of about
20 on 15 cores. ``make unit-equiv`` runs the corner-turn proof beside the other
tasks (four solver processes at most).

.. list-table::
   :header-rows: 1

   * - Unit
     - ``make unit-equiv``
     - Run time
     - ``make unit-equiv-bad``
     - Run time
   * - ``bfr_sram_128x64``
     - pass, k-induction
     - 1 s
     - fail, macro word and output at step 9, ``macro_edge`` at step 10,
       ``rdata`` at step 11
     - 3 s
   * - ``bfr_sram_256x64``
     - pass, k-induction
     - 1 s
     - fail, macro word and output at step 9, ``macro_edge`` at step 10,
       ``rdata`` at step 11
     - 4 s
   * - ``bfr_profile_store``
     - pass, k-induction; cover reached at step 17
     - 70 s; 21 s
     - fail, ``port_rd_data`` at step 17
     - 81 s
   * - ``bfr_corner_turn``
     - pass, k-induction; cover reached at step 17
     - 8 min 53 s; 7 min 14 s
     - fail, ``port_rd_lane_data`` at step 17 (checked from step 17)
     - 10 min 6 s

``make unit-equiv`` took 8 min 54 s in all, and ``make unit-equiv-bad`` 11 min
37 s. The times are wall-clock times. Each proof runs its base case and its
induction in two processes, and each cover and bounded check in one. A step is
half a clock cycle. On a lightly loaded machine, the corner-turn proof took
7 min 12 s and its cover 6 min 34 s.

Not checked in release 1.2:

- The proofs with ``LANES`` other than 1.
- Sign-off's coverage and mutant checks with the new assertions.
- A base case of the corner-turn and profile-store proofs deep enough to reach
  a read of a written word at the read-data port (step 17, against a depth of
  8 steps). The covers show that their assumptions allow it.
- The corner-turn mutant's port comparisons in steps 0 to 16.
- The assertion mutants in the other bench tests, and in Verilator except for
  ``read_edge_128``.

Release 1.1: ECO 1, the report interrupt
----------------------------------------

IRQ_STATUS bit 2 (REPORT) is set when an ingest job stores a profile in its
slot, CTRL bit 3 (REPORT_IRQ_EN) lets it raise ``irq``, and the ID version is
0x02. At release 1.1's commit the RTL and bench of release 1.0 stay as they
are. The changes are patches in ``eco/`` that make applies to a copy, and
``make eco1`` changes the routed release 1.0 database by the script
``flow/eco1/report_irq.tcl``. Ports, pins, the outline, the placement of every
release 1.0 cell and the clock tree are kept. The run records are
016 (the ECO's layout) and 017 (sign-off).

.. list-table::
   :header-rows: 1
   :widths: 26 18 36 20

   * - Target of ECO 1
     - Goal
     - Measured
     - Source
   * - Logic cells added, hold buffers included
     - at most 120
     - 36 (33 gates, 3 scan flip-flops, no hold buffer)
     - ECO sign-off ``frozen``, run 017
   * - Placed logic cells moved
     - 0
     - 0
     - run 017
   * - Cells removed or resized outside the new logic
     - at most 20
     - 0
     - run 017
   * - Nets routed again
     - none set
     - 78
     - run 017
   * - Sign-off in both modes
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks passed
     - ``signoff run signoff/bfr_eco1.toml``, run 017
   * - Setup, func at SS / shift at SS
     - >= 0
     - +69.7 / +545.0 ps, as release 1.0
     - run 017
   * - Hold at SS / FF
     - >= 0
     - +31.2 / +10.5 ps, as release 1.0
     - run 017
   * - Equivalence of the ECO netlist with the patched RTL
     - proved
     - proved, 6 of 6 items
     - run 017
   * - Bench on the patched design, coverage, mutants
     - pass, 90%, 85% and 70%
     - 12 of 12 runs on RTL, 24 of 24 gate-level items, 99.8% of lines and
       99.6% of branches, 30 of 30 and 20 of 20
     - run 017
   * - Static IR drop, power at TT
     - 3% per rail, none set
     - 2.29% VDD and 2.40% VSS, 94.85 mW
     - run 017, views of run 016
   * - Scan shift, four-state, floorplan, utilization, SLVT share, views
     - pass
     - pass: chain 2 at 1,713 flip-flops shifts inverted as stitched, 12.8%
       SLVT, every timing model within 2 ps of the block
     - ``make eco1-own-verdict``, run 017

Stage margins and correlation belong to the flow of release 1.0 and were not
run again for the ECO.

Release 1.1's figures come from run 017 (commits a841780 to 277d632) and the
runs named in each row. Run 018 rebuilt release 1.1 from a clean checkout of
26cf622 with the release bars. It gave SIGNOFF PASS at both levels, records
within 2%, and release 1.0's final DEF the same byte for byte as before the
ECO, and CI passed on the same commit.

Specification
~~~~~~~~~~~~~

Report interrupt
^^^^^^^^^^^^^^^^

Release 1.0 signalled the end of a replay job and errors, but not the arrival
of a profile, so software that did not use AUTO_REPLAY had to poll
STATUS.SLOT_VALID. Release 1.1 added the report interrupt (IRQ_STATUS bit 2,
REPORT, and CTRL bit 3, REPORT_IRQ_EN) as a functional ECO on the routed
database of release 1.0. The frozen RTL and scripts stayed as they were and
rebuilt that database. The RTL change was a patch that make applied to a copy,
and the ECO's run records (runs 016 and 017) give its figures.

The store event ``ev_profile_stored`` (the transform control's buffer release)
and its one-bit pending register ``pending_profile_stored`` were added then.
The flag is emptied at the same edges as the event accumulators, so the
minimum reset lengths stayed those of release 1.0. The three flip-flops that
the ECO added (REPORT, REPORT_IRQ_EN and ``pending_profile_stored``) were
stitched into chain 2 beside the register block's own flip-flops (run 016).

Integration notes
~~~~~~~~~~~~~~~~~

Integration changes
^^^^^^^^^^^^^^^^^^^

Release 1.1 is the routed layout of release 1.0 changed by a functional ECO
that adds the report interrupt. Ports, pins, pin order, outline, the placement
of every existing cell and the clock tree are kept. The new logic and three
scan flip-flops are placed in one region beside the register block. The
figures of the integration notes stayed those of release 1.0, and those of
release 1.1 are given in the ECO's run record.

- No port was added or changed, and every pin kept its place, so the wiring
  and the budgets of the top stayed as they were.
- The LEF abstract was that of release 1.0.
- The GDS, the netlist, the SPEF, the scan chain file and the timing models
  were built again from the ECO's routed database. At release 1.1's commit its
  views were kept in ``views/eco1/``; once ECO 1 was folded into the mainline
  they stood in ``views/`` until release 1.2's views replaced them. The top had
  to use these timing models, because the ECO's new clock sinks and rerouted
  nets can change the block's clock arrival and port timing. The constraints
  by mode were those of release 1.0, since no port or clock changed.
- Scan chain 2 held three more flip-flops than in release 1.0 and stayed
  shorter than chain 1, so loading the chains took as long as before. Every
  stage inverts, so the chain's polarity at ``scan_out`` depends on its
  length, and the test program took the order, length and polarity of every
  chain from the scan chain file of release 1.1.

Register change
^^^^^^^^^^^^^^^

ID reads version 0x02 in bits 15:8, against 0x01 in release 1.0, so software
can tell the releases apart. CTRL bit 3 (REPORT_IRQ_EN) and IRQ_STATUS bit 2
(REPORT) are new, and ``irq`` has REPORT as a third source (interface, section
Interrupt).

Flow, layout and analysis
~~~~~~~~~~~~~~~~~~~~~~~~~

Functional ECO procedure
^^^^^^^^^^^^^^^^^^^^^^^^

The flow manual described ECO 1 as made at release 1.1's commit (26cf622).
Since release 1.1, ECO 1 is folded into the mainline RTL and bench, and its
patches, layout script, sign-off configuration and make rules are retired
from the mainline; ``git checkout 26cf622 && make signoff`` rebuilds it.

A functional change to a routed release is made on its database, so that the
release's RTL, bench and scripts stay as they were and still rebuild it. The
RTL and bench changes are patches in ``eco/``. ``make eco-sources`` applies
them to a copy in ``build/eco1/src`` and ``make eco-synth`` synthesizes that
copy as the release was synthesized, which is the netlist that sign-off
proves the ECO equal to. ``make eco1`` runs ``flow/eco1/report_irq.tcl`` on
the routed database and then the flow's final report and GDS merge in the
flow variant ``eco1``. The script saves a database after each step:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Database
     - Step
   * - ``eco1_1_region``
     - every release instance locked, and the fill and decap cells inside the
       named region removed
   * - ``eco1_2_logic``
     - the new gates and flip-flops made from the patch, with the read and
       write decodes and the corrections at existing D pins
   * - ``eco1_3_scan``
     - each new flip-flop stitched after its neighbour on that neighbour's
       chain, with the chain table and summary written again
   * - ``eco1_4_placed``
     - the new cells legalized into the free sites of the region
   * - ``eco1_5_routed``
     - incremental global routing and detailed routing of the nets whose pins
       changed
   * - ``eco1_6_repairN``
     - only where an endpoint fails at either corner: repair, legalization and
       incremental routing again, at most three rounds
   * - ``6_1_fill``
     - the region filled again, the held placement status restored, and the
       figures timed on plain tables

No tool computes a functional patch, so the gates are written in the script
from the patched RTL, and the registers take the names that synthesis gives
them. The flip-flops of the kit have only an inverting output, so each
register that the patch reads is taken as its inverse. Each such signal is
taken from the copy that the layout buffered nearest the region, found by a
walk through the buffers and inverters behind the register. Tapped at the
core reset's own flip-flop instead, the new load lengthened a net that already
crossed 65 um of the die and cost 120 ps on a path into the FIFO (run 016).

Each new flip-flop takes its clock and scan enable from the nets of its
neighbour in the register block, so it sits on the same branch of the tree,
gated or not, as the patched RTL gives it. The whole design is then timed at
both corners on extracted wires with the flow's constraints, which leave
``scan_en`` and ``test_mode`` free, so functional and shift paths are timed
together. The ECO's own sign-off configuration keeps ports, pins, outline,
placement and the clock tree through its ``[frozen]`` table, with the new
sinks as its named exceptions.

Crosstalk
^^^^^^^^^

Releases 1.1 and 1.2 were timed at SS and FF only. On release 1.1 ``make
crosstalk-bad`` failed as it must, with 64 register clock pins (the read lane
registers behind ``u_transform.u_corner_turn.u_lane_gate.u_icg``) without a
clock. With the macro clock buffer ``sram_clock_buffer_0`` named instead, it
failed on the one macro pin behind it
(``u_transform.u_corner_turn.g_bank[0].u_bank.u_macro/clk``).

The figures below are those of release 1.1, its final design of record (runs
017 and 018), timed by ``make crosstalk`` with ``FINAL_DIR`` set to that
release's final folder.

.. list-table::
   :header-rows: 1

   * - Release 1.1
     - Setup, plain
     - Setup, with crosstalk
     - Hold, plain
     - Hold, with crosstalk
     - Clock pins without a clock
   * - func at SS
     - +64.6 ps
     - +24.2 ps
     - +31.3 ps
     - +29.6 ps
     - 0
   * - func at FF
     - +282.8 ps
     - +261.8 ps
     - +10.9 ps
     - +4.9 ps
     - 0
   * - shift at SS
     - +540.6 ps
     - +442.6 ps
     - +31.3 ps
     - +25.8 ps
     - 0
   * - shift at FF
     - +720.4 ps
     - +667.4 ps
     - +10.9 ps
     - +1.4 ps
     - 0

No endpoint fails in either mode. The closest figure is hold at FF with
crosstalk. In ``func`` it ends at ``u_regs.ctrl[3]`` (D), a flip-flop that
ECO 1 added (release 1.0 kept +9.6 ps on run 013). In ``shift`` it ends at
the functional input of ``u_regs.irq`` (+1.4 ps), which shift never
captures. The worst shift setup path is the feedback FIFO's read
data under the 890 ps crossing bound. The same runs with sign-off's shift
constraints in place of ``analysis/shift_timing.sdc`` also found every clock
pin clocked, gave the same plain figures, and gave +454.9 ps of setup at SS
and +3.4 ps of hold at FF with crosstalk, so the gates held open by case
analysis did pass their edges in this version of the timer on release 1.1.

Hand-off views, interface and design review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hand-off views
^^^^^^^^^^^^^^

The views of release 1.1 describe the ECO design in ``build/eco1/final``.
``make eco1-views VIEWS_RUN='run 016'`` built them into ``build/eco1/views``
with the variables of another database, ``make eco1-check-views`` ran the same
checks on them (the netlist against the patched RTL in ``build/eco1/src/rtl``),
and ``make eco1-commit-views`` copied the abstract and the models into
``views/eco1/`` with their manifest. The ECO's sign-off configuration compared
those copies with the views that ``make signoff`` built. These targets were
retired from the mainline when ECO 1 was folded in, and release 1.1's commit
(26cf622) rebuilds them.

For the SoC top:

- The abstract is the same as release 1.0's, byte for byte, since the ECO kept
  every pin, the outline and the obstructions.
- The timing models are new, written from the ECO design with the same
  scripts. They were not compared arc by arc with release 1.0's models; each
  is checked against its own block.
- The scan file gives chain 2 three more flip-flops (1,713), and that chain
  now returns the complement of what is shifted in.
- The power and drop summary of run 016 gives 94.85 mW and a worst drop of
  2.29% on VDD and 2.40% on VSS, as for release 1.0.

Design review
^^^^^^^^^^^^^

The plan of ECO 1, which makes release 1.1, was reviewed against the
requirements in the same way as the plan, and the review found E1 to E5.

Interface
^^^^^^^^^

Release 1.1 differs from release 1.0 at the ports only in the report
interrupt. ECO 1 adds CTRL bit 3, REPORT_IRQ_EN, IRQ_STATUS bit 2, REPORT, and
the third term of ``irq`` (REPORT and REPORT_IRQ_EN), and sets the ID version
to 0x02. The store event waits in the core domain only until the next reg_clk
edge, as the other events do, so the minimum reset lengths of release 1.0 hold
for release 1.1 unchanged. Like the other core events, the store event is held
in a core register (one bit) that is emptied at the core edge that is also a
reg_clk edge.

Verification
~~~~~~~~~~~~

Testbench changes
^^^^^^^^^^^^^^^^^


Release 1.1 adds the report interrupt of the design specification, section Registers and core. This section describes release 1.1's commit (26cf622). Since then the
patches below are folded into the mainline testbench, run list and four-state
bench, and the mainline bench is release 1.1's. At that commit, the testbench
and run list of release 1.0 stay as they are. Their
changes are the patches ``eco/report_irq_tb.patch`` and
``eco/report_irq_design.patch``, which ``make eco-sources`` applies with the RTL
patch to a copy in build/eco1/src, and ``signoff/bfr_eco1.toml`` runs that copy.
The copy's design.json names the copied RTL and testbench by their path from the
repository root (``build/eco1/src/rtl/...``), because sign-off reads every path
in design.json from the root. With the release 1.0 names it simulated the
release 1.0 RTL and testbench, and passed.

Changes to the eleven runs
""""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - ID bits 15:8 (every run, and ordering's reads at 0x00 and 0x02)
     - 0x01
     - 0x02
   * - CTRL
     - bits 2:0, with 0xFFFFFFF8 as the upper-bits write
     - bits 3:0, with 0xFFFFFFF0 as the upper-bits write
   * - IRQ_STATUS
     - bits 1:0
     - bits 2:0, with REPORT expected after a store: workload 0x5, ordering
       0x7 and 0x5, resets_core 0x6 and 0x7. REPORT is expected clear in
       malformed (drops only, 0x2) and after the register reset of
       resets_reg (0x1)

A sweep in the patched RTL showed that the unpacker counts a report in the
cycle its corner-turn buffer completes. A MAC reset up to 126 mac_clk cycles
after ``tlast`` cut the report, and from 127 cycles on it was counted and
stored, so no delay gives a report that is counted but not stored. The MAC
step therefore checks only that a report cut after its ``tlast`` sets nothing.
The replay and core reset steps are the ones that tell a REPORT taken from the
store from one taken at the unpacker's count.

Verification results
^^^^^^^^^^^^^^^^^^^^


From the function run ``build/signoff/eco1_function2`` (run record "Testbench
of the report interrupt"). CPU seconds are Verilator's own figure for each run
on one thread, with the runs repeated one after another from their ``.cmd``
files on a quiet machine. The report_irq row is from the later bench run
``build/signoff/bench2_bench``, after the core reset at the store was added.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Checks
     - Core cycles
     - CPU (s)
   * - workload
     - pass
     - 20
     - 201,246
     - 3.3
   * - ordering (two seeds)
     - pass
     - 87
     - 237,173 and 237,171
     - 4.0 and 4.1
   * - backpressure
     - pass
     - 11
     - 67,195
     - 1.2
   * - malformed
     - pass
     - 17
     - 81,135
     - 1.4
   * - resets_core (two seeds)
     - pass
     - 36
     - 67,851 and 67,853
     - 1.3 and 1.2
   * - resets_mac (two seeds)
     - pass
     - 58
     - 179,029 and 179,033
     - 3.0 and 3.0
   * - resets_reg (two seeds)
     - pass
     - 40
     - 145,433 and 145,435
     - 2.5 and 2.6
   * - report_irq
     - pass
     - 62
     - 146,578
     - 2.8

The twelve runs took 29.8 s together on one thread before the core reset at
the store was added. Sign-off runs four at a time and adds their times, which
gave ``rtl_simulation_s`` 37.7 s in the function run, 50.2 s in a later bench
run and 30.7 s in bench2_bench, against the budget of 40 s. The three were
measured at different times on a machine shared with other work, so their
spread is not a measured change of the bench.
Lines reached are 1,547 of 1,550 (99.8%) and branches 819 of 822 (99.6%), the
same three items as in release 1.0.

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
``--seed`` gives another draw. Mutants on the patched lines of bfr_regs.sv,
bfr_top.sv and bfr_transform.sv are few in each draw, so seven more draws
were run (``build/signoff/eco1_mutants_seedN``).

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 85%)
     - Control logic (bar 70%)
     - Mutants on the patched lines
   * - default
     - 30 of 30
     - 20 of 20
     - bfr_regs.sv:207, REPORT's hold term stuck at 0 and its clear term
       stuck at 0, both caught first by resets_core through its IRQ_STATUS
       reads
   * - seed 2
     - 29 of 30
     - 16 of 20
     - bfr_regs.sv:229, DONE_IRQ_EN inverted in the ``irq`` term, caught
       by report_irq
   * - seed 3
     - 27 of 30
     - 18 of 20
     - none
   * - seed 4
     - 29 of 30
     - 19 of 20
     - none
   * - seed 5
     - 29 of 30
     - 18 of 20
     - bfr_regs.sv:146, the CTRL write condition inverted, caught by
       report_irq. bfr_regs.sv:80, the core reset term of the store event's
       pending flag stuck at 1, survived, and is caught by report_irq since
       the core reset at the store was added
   * - seed 6
     - 29 of 30
     - 18 of 20
     - none
   * - seed 7
     - 28 of 30
     - 19 of 20
     - bfr_regs.sv:206, the clear of ERROR stuck at 0, caught by report_irq
   * - seed 8
     - 26 of 30
     - 17 of 20
     - none

Every draw passes both bars. Six of the seven mutants on the patched lines were
caught in these draws. The survivors of the other draws are in release 1.0
logic.

The survivor on bfr_regs.sv:80 lets a store event through in the one core cycle
in which the core's reset has reached the register block but not yet the
transform. The interface now fixes that cycle's outcome, and the core reset at
the store catches the mutant. In the seed 5 draw with the current bench
(``build/signoff/bench2_mutants_seed5``) it fails the case aimed one edge before
the store::

  check core reset sampled low one edge before the store: IRQ_STATUS = 0x00000004, expected 0x00000000: FAIL
  check core reset sampled low one edge before the store: irq = 1, expected 0: FAIL

That draw now catches 29 of 30 mutants over all modules and 19 of 20 in control
logic, and its two survivors are in release 1.0 logic (bfr_profile_store.sv:38
and bfr_angle_decode.sv:157). The default draw still catches 30 of 30 and 20 of
20 (``build/signoff/bench2_mutants_default``).

The bench was also run on copies of the patched RTL with REPORT fed from
REPORTS_OK's event (the fault of finding E1) and with a clear that wins over a
store event in the same cycle. report_irq fails 24 of 65 checks on the first,
from the first store on, and on the second it fails the aimed same-cycle case
and the case after it. On the release 1.0 RTL it fails 28 of 61 checks, the
first of them::

  check ID identifier and version = 0x42460100, expected 0x42460200: FAIL
  check CTRL with REPORT_IRQ_EN = 0x00000000, expected 0x00000008: FAIL
  check irq low 12 core cycles after the profile store in core cycle 10102: FAIL
  check cb0: REPORT still 0 one read after SLOT_VALID[1] read 1: FAIL

Not checked in release 1.1:

- The lag of two core cycles from the last profile write at the bank pins to
  the edge that sets SLOT_VALID, which was measured once by reading the slot
  valid bits inside the block and is held as a constant.
- The edge at which REPORT is set after a store. The monitor allows 1 to 12
  cycles after the last write. The edge is now checked by the report delay
  bench (section Report delay bench), which also shows that the reading of the
  earlier offset as t + 3 was one core cycle late.
- Two store events in one register cycle. Ingests are at least 2,012 cycles
  apart at two units, so the event's pending count never exceeds one.
- The testbench on the ECO netlists (sign-off's gatesim check) and in the
  four-state simulator.

Release 1.0: targets
--------------------

Figures come from the whole sign-off run 014 (commit 7ac1bc2) on the design of
record (run 013), reproduced by run 015 at the release commit and by run 017,
unless a row names another source.

.. list-table::
   :header-rows: 1
   :widths: 24 22 34 20

   * - Target
     - Specification
     - Measured
     - Source
   * - Standard cells
     - about 48,000 (ceiling 96,000)
     - 48,146 synthesized, 57,114 routed
     - run 014, run 013
   * - Butterfly units
     - 2 to 6, nearest 48,000 cells
     - 2
     - bench ``FIGURE butterfly_units``
   * - Cycles per segment, scaled to 4 units
     - at most 16,000
     - 12,071 (24,142 at 2 units)
     - bench run ``test=workload``, run 014
   * - Front end, cycles per report
     - at most 8,000
     - 7,687 to 7,716
     - front-end unit bench
   * - Setup with OCV and 27 ps uncertainty
     - WNS >= 0
     - +69.7 ps func at SS, +545.0 ps shift, TNS 0
     - run 014
   * - Hold, 8 ps uncertainty
     - >= 0
     - +31.2 ps at SS, +10.5 ps at FF
     - run 014
   * - Setup and hold with crosstalk timed (not a sign-off check)
     - >= 0
     - +20.8 ps setup at SS, +9.6 ps hold at FF, no endpoint failing
     - ``make analyses``, run 013
   * - Port budgets (700, 360, 890 ps) and clocks
     - as specified
     - pass, port skew at most 5.1 ps, worst clock slew 36.0 ps
     - run 014
   * - SLVT share of instances
     - at most 28%
     - 12.8% of the routed standard cells
     - ``make slvt-routed``, run 013
   * - Static IR drop per rail
     - at most 3%
     - 2.29% VDD, 2.40% VSS
     - run 014
   * - Power, workload at TT
     - none set
     - 94.85 mW (SRAMs at their stated power, an estimate)
     - run 014
   * - Outline, utilization (routed)
     - 3:2, 53%
     - 216.00 x 143.64 um (31,026 um2, goal 31,020 to 31,030), 53.2%
     - run 014, ``make utilization``
   * - Keep-out, pin edges, macro orientation, layers
     - as planned
     - pass
     - ``make check-floorplan``
   * - DRC, LVS, routing
     - clean
     - pass, 0 router markers
     - run 014
   * - Scan chains
     - every flip-flop, per domain
     - 8 chains, 13,170 flip-flops, shift simulation passes
     - ``make scan-shift``
   * - Four-state simulation
     - no unknown control output after reset
     - pass
     - ``make four-state``
   * - Wire capacitance against extraction
     - within 10% on 95% of nets over 20 um
     - 55.3% of 4,401 nets (open)
     - ``make correlation``, run 013
   * - Worst 500 endpoint slacks against extraction
     - within 30 ps
     - 500 of 500, largest 7.1 ps
     - ``make correlation``, run 013
   * - Stage losses: synthesis, placement, clock tree, global route
     - 55, 60, 35, 25 ps, derived from runs 009 to 015
     - -5.8, 33.9, 17.4, 11.0 ps
     - ``make margins-all``, run 013
   * - Bench, coverage, mutants
     - pass, 90%, 85% and 70%
     - 11 of 11 runs, 99.8% of lines and 99.6% of branches, 30 of 30 and 20
       of 20
     - run 014
   * - Hand-off views against the block
     - as stated in the views manual
     - pass: abstract, final netlist, scan chains. Timing models within 0.5 ps
       of the block at SS, TT and FF (16.3 ps at SS in release 1.0's own
       views)
     - ``make check-views``, views of run 013 rebuilt
   * - Error vector against double precision
     - none set
     - -42.7 to -52.4 dB
     - ``python3 model/bfr_double.py``

Specification
~~~~~~~~~~~~~

RTL freeze
^^^^^^^^^^

The RTL was frozen at commit 1c9592d, with two butterfly units and 48,284
cells synthesized (run 014). The outline was fixed at 216.00 x 143.64 um.

Sizing
^^^^^^

The first synthesis at three butterfly units counted 86,796 cells (run 001):

==============================  ======  =====================
Unit                            Cells   Plan's estimate
==============================  ======  =====================
butterfly unit (each)           17,600  9,500
phase aligner                   10,184  4,500
angle decoder                    7,290  4,500
feedback ingress                 4,561  1,500
precoder egress                  4,348  1,500
transform control                2,577  2,500
corner-turn                      2,098  2,000
unpacker                         1,379  1,500
profile store                      903    800
registers, clocks, resets          722  2,000
==============================  ======  =====================

The plan underestimated the butterfly unit (its eight 16-bit multipliers and
three 64-word read ports) and the front end. ``BFLY_UNITS`` was set to 2, the
count nearest 48,000 (run 002).

Three area passes followed, each leaving every output bit unchanged:
three-real-multiply complex products and parity-banked halves in the butterfly
unit, shared two-multiplier datapaths in the decoder and the aligner, and a
clock gate per word of the working store and per FIFO entry in place of hold
multiplexers. At two butterfly units the block then synthesized to 48,593
cells (run 004). Sizing the corner-turn's read lanes by the number of units
brought the synthesized count to 48,284 cells, the count of the RTL at freeze
(run 014).

Outline
^^^^^^^

The outline was sized from the synthesized netlist of run 004 and the growth
of the first routed design (4.8%, runs 005 and 008). The routed design of run
008 filled it to 52.2%.

Stage losses
^^^^^^^^^^^^

On the layout of release 1.0, ``make margins-all`` measured losses of -5.8,
33.9, 17.4 and 11.0 ps against margins of 55, 60, 35 and 25 ps, so every stage
was within its margin (run 013, ``runs/stage_margins.txt``).

Integration notes
~~~~~~~~~~~~~~~~~

Integration figures
^^^^^^^^^^^^^^^^^^^

The design of record of release 1.0 is run 013 (commit fb8d3f6), a block of
216.00 x 143.64 um whose views ``make views`` built from ``build/bfr/final``.
Its pin positions are those that every later release of ``bfr`` and
``bfr-fast`` keeps.

Clock arrival. Sign-off measured a port skew of 5.4 ps in run 009 and 0.68 ps
on reg_clk in run 012. Run 013 itself did not run sign-off's clock check, and
the integration notes gave its port skew as not measured, but the whole
sign-off of run 014 on the same layout measured 5.1 ps (run record 014). The
mean arrival at the registers, from the clock pin at zero input
slew and without a port driver, from the timing models of run 013:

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

Each SRAM hung on its own buffer beside the register leaves, and the arrival
at the SRAM clock pins was not measured on run 013.

Supply. Sign-off's power and ir checks on run 013 (TT, 0.70 V, mode ``func``,
the workload run simulated on the final netlist, the SRAMs at their Liberty
power and the specification's 2.5 mW and 4 mW each, so estimates):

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

The block drew 94.85 mW in all, of which 73.71 mW were the macros, 4.45 mW
the clock tree and 1.64 mW leakage. The project's own analysis of run 013,
with the RTL's activity carried through the logic by the timer, gave
66.99 mW at SS, 72.22 mW at TT and 82.85 mW at FF, with the SRAMs at their
Liberty power alone (37.71 mW) and the logic overstated. Its static drop at TT
was 2.22% on VDD and 2.33% on VSS. The drop at SS and FF was not analysed.

Keep-out. In run 013 four signal nets of butterfly unit 1 ran on M5 and M6
inside the keep-out.

Scan chains. The chains of run 013 held 13,170 flip-flops, every chain of
even length, so ``scan_out`` returned the values shifted in. Loading the
longest chain took 1,716 shift cycles, 17.2 us, and the scan shift simulation
passed through every chain of the final netlist (``make check-views-scan``).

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

Timing models. The models committed with release 1.0 were 16.3 ps
pessimistic at SS on the setup of ``axil_arvalid``, because the model writer
timed two inputs of one gate on a shared net as switching together. The
models of run 013 written again agreed with the block within 0.5 ps at SS, TT
and FF.

Flow, layout and analysis
~~~~~~~~~~~~~~~~~~~~~~~~~

Flow
^^^^

In run 013 synthesis gave 48,158 cells and estimated that the clock is missed
by 14 ps, which placement and repair then closed. The wire load table, fitted
again in commit fb8d3f6 to the placement of run 013a, gives 38% less wire at
fanout 8 and 11% less in total than the table that run 011 used, which was
fitted before the OpenRCX layer RC and the crosstalk cures. The outline
estimate of ``die_area.tcl`` in run 013::

  die_area: synthesized cells 7642.1 um2, 13170 flip-flops, macros 5698.2 um2
  die_area: tree and repair 5%, cells at routing 9235.8 um2
  die_area: utilization at routing 52.6%, now 46.5%

Without the crosstalk cures, the design before run 013 met sign-off but
failed by 28.4 ps of setup at SS on 166 endpoints and by 11.9 ps of hold at FF
on 479 once its neighbours were timed. Laid out with them, run 013 keeps
+20.8 ps and +9.6 ps with neighbours and +69.7 ps and +10.5 ps at sign-off.
Hold repair then paid its 10 ps margin on top of the neighbours' share, which
the tool reported as a margin paid twice. The last repair of run 013 found
nothing to repair::

  eco: before, setup 6.59 ps at slow, hold 27.94 ps at slow and 8.97 ps at fast
  eco: nothing to repair

   :header-rows: 1

   * - Repair in run 013 (release 1.0)
     - Clock tree stage
     - Global route stage
   * - hold buffers inserted
     - 3,676
     - 1,300
   * - cells resized
     - 18,022 (15,101 by threshold voltage)
     - 2,604 (none by threshold voltage)
   * - buffers inserted and removed for setup
     - 966 and 657
     - none

The final steps took about 5 minutes for ``bfr`` in run 013. Sign-off took
19 to 23 minutes for a whole run (run 009), and 11 minutes for the slack and
electrical checks alone (run 013). ``ASAP7_USE_VT`` gave 12.8% SLVT cells on
the routed design of run 013.

Stage margins
^^^^^^^^^^^^^

The flow's first release set the stage margins to 55 ps for synthesis, 60 ps
for placement, 35 ps for the clock tree and 25 ps for global route, from the
losses of runs 009 to 015. Measured on run 013:

.. list-table::
   :header-rows: 1

   * - Stage (run 013)
     - Margin
     - Worst loss
     - Median loss
     - Endpoint of the worst loss
   * - synthesis
     - 55 ps
     - -5.8 ps
     - -74.6 ps
     - ``g_unit[0].u_unit.load_product_common_low_s4[20]``
   * - placement
     - 60 ps
     - 33.9 ps
     - -21.2 ps
     - ``u_angle_decode.first_low_3[16]``
   * - clock tree
     - 35 ps
     - 17.4 ps
     - -4.4 ps
     - ``u_pc_egress.pc_axis_tdata[38]``
   * - global route
     - 25 ps
     - 11.0 ps
     - 3.9 ps
     - ``g_unit[0].u_unit.operand_sum_s2[16]``

Every loss of run 013 is within its margin (``runs/stage_margins.txt``, made
again with these margins on the layout of release 1.0). The worst slack of each
stage was -56.5 ps after synthesis, +42.3 ps after placement, +65.8 ps after
the clock tree, +69.6 ps after global route and +64.5 ps routed. Synthesis
times with the wire load, so it does not overstate the slack of the placed
design, and its worst 500 endpoints gain 75 ps at the median into placement,
where repair closes the 56.5 ps that it misses. Run 009 lost 127.3 ps from
synthesis, timed without wires, and 45.0 ps from the clock tree, both over the
first estimates of 120 and 35 ps. No run measured since the wire load and the
repair that keeps threshold voltages at global route has lost as much.
Wire RC
^^^^^^^

On run 013, estimated from global routes and compared with OpenRCX extraction
of the routed result (``make correlation``), the fitted RC put 55.3% of the
4,401 nets over 20 um within 10% of their capacitance, and the worst 500
endpoint slacks agreed within -5.8 to +7.1 ps. Routed lengths with the routed
density of each net reached 67.1%, the best estimate tried 67.4%, and the
tool's own estimate from the kit's extraction rules 46.1%. Before run 012 the
per-layer RC was fitted to the place-and-route tool's own extraction, which
reads about 11% more capacitance at the median than OpenRCX.

Layout
^^^^^^

The layout document gave release 1.0's layout (run 013): the die of
216.00 x 143.64 um with a core margin of 2.16 um held 54,303 standard cells
besides taps and fill. Against extraction, the estimate after global route was
within -7 to +12 ps on the worst 500 endpoints (-23 to +6 ps with the
platform's RC), and hold repair kept 10 ps above the 8 ps hold uncertainty at
both corners.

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
Both trees were built by the stock tree builder from the clock ports on the
south edge. core_clk drove 11,837 registers, the reg_clk gate with its 137
registers, 146 functional clock gates (the 128 working-store word gates among
them) and the twelve SRAMs. mac_clk drove 1,196 registers and the 16 FIFO
entry gates. The SRAMs were taken off the tree before it was built, and after
the tree each SRAM got a buffer of its own beside its clock pin, fed from the
net that fed its nearest leaf buffer, so that it was clocked with the
registers around it. Insertion delay at the registers stayed near 240 ps at
SS, registers on port paths lay within 30 ps of their clock's mean arrival at
every corner, registers of one clock within 40 ps of each other at SS, and
clock gates were reached about 70 ps ahead of the registers. Measured on the
routed design (``checks/clock_report.tcl``, extracted wires):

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
Analysis of the routed design
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every figure here was measured on the design of record, run 013 (the layout
013b, built from commit fb8d3f6 with the layout's crosstalk cures on), by
``make analyses``. The target writes its tables to ``build/bfr/analysis`` and
its pictures to ``doc/images``, and needs the final database, DEF and SPEF in
``build/bfr/final``, which it builds first when they are missing. On run 013
it took about 11 minutes with its default of two threads
(``ANALYSIS_CORES``), 8 of them in the IR analysis, on a machine that was also
running the sign-off power run of the hand-off views.

.. list-table::
   :header-rows: 1

   * - Figure (func, run 013)
     - ``make analyses``
     - Sign-off on the same layout
   * - worst setup slack at SS
     - +64.5 ps
     - +69.7 ps
   * - worst hold slack at SS
     - +31.3 ps
     - +31.2 ps
   * - worst setup slack at FF
     - +282.8 ps
     - +284.6 ps
   * - worst hold slack at FF
     - +10.9 ps
     - +10.5 ps

The sign-off figures come from the partial run of run 013
(``--only slack,electrical``).

Running phase sum:

.. list-table::
   :header-rows: 1

   * - Path (run 013, SS)
     - Endpoints
     - Setup slack
     - Hold slack
     - Cells on the worst path
   * - phase sum to phase sum (the loop)
     - 59
     - +147.6 ps
     - +50.2 ps
     - 20
   * - any register into the phase sums
     - 64
     - +126.3 ps (from ``u_cordic.z[0]``)
     -
     - 19

The worst loop path runs from ``phase[0][0]`` through the operand select and
the carry chain into ``phase[0][15]``, 20 cells deep. The loop keeps 148 ps, a
sixth of the period, and is not near the block's critical path (+64.5 ps, in
the butterfly units). With crosstalk timed it keeps +129.0 ps, and the path
from the CORDIC +103.3 ps. Its hold at FF is +14.6 ps.


Butterfly multipliers:

.. list-table::
   :header-rows: 1

   * - Unit (run 013, SS)
     - Stage
     - Endpoints
     - Setup slack
     - Cells on the worst path
     - Worst path starts at
   * - ``g_unit[0]``
     - product
     - 582
     - +75.2 ps
     - 21
     - load twiddle table (``u_table.sin_value[1]``)
   * - ``g_unit[0]``
     - sum and round
     - 359
     - +89.5 ps
     - 18
     - ``product_common_high_s3``
   * - ``g_unit[1]``
     - product
     - 582
     - +64.5 ps
     - 21
     - load twiddle table (``u_table.sin_value[0]``)
   * - ``g_unit[1]``
     - sum and round
     - 359
     - +77.3 ps
     - 19
     - ``load_product_common_low_s4``

The multipliers meet 1.12 GHz at SS with 64.5 ps or more, and the product
stage of ``g_unit[1]`` holds the block's worst path. Instances are counted by
their RTL name, so the buffers that the flow added count for the block only.
Fill, decap and tap cells and the macros are left out.

.. list-table::
   :header-rows: 1

   * - Scope (run 013)
     - Logic instances
     - SLVT instances
     - SLVT share
   * - ``u_transform.g_unit[0]``
     - 11,228
     - 2,029
     - 18.1%
   * - ``u_transform.g_unit[1]``
     - 11,266
     - 2,037
     - 18.1%
   * - whole block
     - 57,114
     - 7,308
     - 12.8%

The specification's cap is 28% of instances. The units use 18.1%, and the
block 12.8%, against 12.0%, 11.2% and 8.1% before the crosstalk cures. The
share rose with the cures, because repair meets the neighbours' delay largely
by threshold voltage: 15,101 of the 18,022 cells resized at the clock tree
stage changed it, against 7,870 in the layout before run 013.


Corner-turn banks:

.. list-table::
   :header-rows: 1

   * - Paths (run 013)
     - Endpoints
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - into the macros (address, data, enables)
     - 584
     - +217.1 ps
     - +114.2 ps
     - +26.6 ps
   * - out of the macros into the read registers
     - 512
     - +553.7 ps
     - +149.5 ps
     - +164.3 ps
   * - read registers onward
     - 576
     - +455.6 ps
     - +38.0 ps
     - +14.6 ps

The macros' timing views are typical only, so the bank paths are estimates
with the 10% derate of the constraints. Their setup slack is ample at both
ends, and the closest figure is the hold of the read registers onward at FF.

Global-route usage is the routed placement routed again by the open global
router (OpenROAD) with the flow's settings (M2 to M7, 0.25 layer adjustment)
after the detailed wires were removed from a copy. A gcell's usage is its
demand over its capacity on all layers. Gcells over a macro are left out of
the regions, since the macros block M1 to M4.

.. list-table::
   :header-rows: 1

   * - Region (run 013)
     - Gcells
     - Mean usage
     - 95th percentile
     - Highest
     - Over 90%
   * - channel between the bank columns (61.2 to 81.2 um, 47.5 to 140.4 um)
     - 5,705
     - 53.6%
     - 73.0%
     - 91.9%
     - 0.0%
   * - ring of 5 um around both columns, channel included
     - 10,856
     - 48.0%
     - 70.3%
     - 91.9%
     - 0.0%
   * - whole die, off the macros
     - 77,747
     - 49.4%
     - 71.4%
     - 100%
     - 0.1%

The channel carries about 4 points more than the die on average and has one
gcell above 90% and none at capacity, so the wide buses into and out of the
banks route without crowding.


East edge and precoder outputs:

.. list-table::
   :header-rows: 1

   * - Paths (run 013)
     - Endpoints
     - Setup at SS
     - Hold at SS
     - Hold at FF
     - Cells on the worst setup path
   * - ``pc_axis_tdata``, ``_tuser``, ``_tlast``, ``_tvalid`` outputs
     - 82
     - +267.0 ps
     - +87.8 ps
     - +40.4 ps
     - 2
   * - from ``pc_axis_tready``
     - 112
     - +67.8 ps
     - +105.6 ps
     - +40.4 ps
     - 9

The placed design matches the floorplan of the specification: the precoder
egress stands on the east edge below the keep-out. Its 2,362 cells lie
between 4.1 and 35.6 um from the east edge and between 59.8 and 88.2 um from
the south edge (the middle 90% of their centres, median 17.6 um from the
edge), and the highest of them is 13.8 um below the keep-out, which starts at
113.64 um. The east pins lie between 2.2 and 87.9 um, so the egress faces
them directly.

.. list-table::
   :header-rows: 1

   * - Figure (83 precoder port nets, run 013)
     - Mean
     - Longest
   * - routed length of the port net
     - 3.3 um
     - 5.6 um
   * - distance of its driving cell from the east edge
     - 2.7 um
     - 4.1 um

Each output leaves through a port buffer beside its pin. The strip 15 um deep
along the east edge, from the south edge to 5 um above the highest precoder pin
(0 to 93.0 um), routes at 42.7% on average (95th percentile 65.7%, highest
80.0%), and the keep-out at 31.2% (highest 45.7%), since only M5 to M7 pass
over it. The edge is not crowded. The closest precoder path is from
``pc_axis_tready`` into the egress registers, 9 cells deep, with +67.8 ps at SS.


Crosstalk:

The design of record before run 013 (commit 92afdcd, laid out without the
cures) failed once its neighbours were timed: setup at SS by 28.4 ps on 166
endpoints, mostly in the butterfly units, and hold at FF by 11.9 ps on 479
endpoints, mostly the words of the feedback FIFO's entries. Run 013 was laid
out with the cures and passes both:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (92afdcd), with crosstalk
     - Run 013, plain tables
     - Run 013, with crosstalk
     - Change over the plain worst 500, mean and largest
   * - setup at SS, worst
     - -28.4 ps
     - +64.5 ps
     - +20.8 ps
     - -27.6 ps, -59.2 ps
   * - setup at SS, mean of the worst 500
     - +6.7 ps
     - +101.9 ps
     - +73.0 ps
     -
   * - setup at SS, failing endpoints
     - 166 (total -1,380 ps)
     - 0
     - 0
     -
   * - hold at SS, worst
     - +4.6 ps
     - +31.3 ps
     - +29.6 ps
     - -2.4 ps, -11.2 ps
   * - hold at FF, worst
     - -11.9 ps
     - +10.9 ps
     - +9.6 ps
     - -1.0 ps, -5.1 ps
   * - hold at FF, mean of the worst 500
     - -3.5 ps
     - +13.7 ps
     - +12.3 ps
     -
   * - hold at FF, failing endpoints
     - 479 (total -1,774 ps)
     - 0
     - 0
     -
   * - setup at FF, worst
     - +207.9 ps
     - +282.8 ps
     - +262.1 ps
     - -12.4 ps, -43.6 ps

The neighbours still take up to 59 ps from a setup path at SS, but the layout
now leaves room for it: the plain worst slack rose from +30.2 to +64.5 ps, and
no endpoint fails with crosstalk at either corner. The worst path with
crosstalk is the product stage of ``g_unit[1]``, from the load twiddle table
(``u_table.cos_value[0]``) into ``load_product_common_high_s4[18]``, 24 cells
deep.

For the risks the change is as follows.

.. list-table::
   :header-rows: 1

   * - Paths (run 013)
     - Setup at SS, plain
     - Setup at SS, with crosstalk
   * - phase sum loop
     - +147.6 ps
     - +129.0 ps
   * - multipliers, product stage (unit 0, unit 1)
     - +75.2, +64.5 ps
     - +40.6, +20.8 ps
   * - multipliers, sum and round (unit 0, unit 1)
     - +89.5, +77.3 ps
     - +62.1, +50.8 ps
   * - into the corner-turn macros
     - +217.1 ps
     - +153.2 ps
   * - precoder outputs
     - +267.0 ps
     - +234.0 ps
   * - from ``pc_axis_tready``
     - +67.8 ps
     - +51.3 ps

.. list-table::
   :header-rows: 1

   * - Paths (run 013)
     - Hold at FF, plain
     - Hold at FF, with crosstalk
   * - phase sum loop
     - +14.6 ps
     - +12.4 ps
   * - into the corner-turn macros
     - +26.6 ps
     - +16.4 ps
   * - corner-turn read registers onward
     - +14.6 ps
     - +12.7 ps
   * - precoder outputs
     - +40.4 ps
     - +38.3 ps


Power:

Activity comes from the top-level testbench's ``+test=workload`` run on the
RTL: eight reports with auto-replay, 179.7 us of simulated time. The simulator
writes the toggle count and high time of every bit of the design as SAIF. Each
flip-flop, clock gate output and SRAM read-data pin of the routed netlist keeps
its RTL name, so it takes its own bit's counts (13,170 flip-flops, 163 clock
gates, 768 SRAM pins and 146 inputs, all of them found). The timer carries that
activity through the logic between them. The SRAMs' power is what their
Liberty states. Those views are typical only, so the macro rows are the same
at every corner and are estimates.

.. list-table::
   :header-rows: 1

   * - Group, run 013 (mW)
     - SS: internal, switching, leakage
     - SS total
     - TT total
     - FF total
   * - sequential
     - 9.12, 0.49, 0.07
     - 9.68
     - 12.13
     - 15.59
   * - combinational
     - 8.39, 7.01, 0.59
     - 15.99
     - 17.82
     - 23.59
   * - clock tree
     - 1.08, 2.51, 0.03
     - 3.62
     - 4.57
     - 5.97
   * - SRAM macros
     - 36.15, 0.00, 1.55
     - 37.71
     - 37.71
     - 37.71
   * - total
     - 54.75, 10.01, 2.24
     - 66.99
     - 72.22
     - 82.85

At TT the totals split into 57.52 mW internal, 13.06 mW switching and 1.64 mW
leakage, and at FF into 64.12, 17.13 and 1.61 mW. Against the design before
run 013 the combinational logic draws 1.6 mW more at SS, with about 5,000 hold
buffers and more SLVT cells, and the clock tree 0.3 mW less.

Sign-off also takes the workload. Its configuration sets no ``power.workload``,
so it uses the bench run named ``workload``, in mode ``func`` and at its
default corner, TT. It simulates that run on the final netlist without cell
delays. The run that ``make views`` makes on run 013 gives 94.85 mW, of which
73.71 mW are the macros (their Liberty power and 2.5 or 4 mW for each macro
from ``power.macro_mw``), 4.45 mW the clock tree and 1.64 mW leakage. The
clock tree agrees with the figure above within 3%. Sign-off's total is higher,
because it adds the specification's 36 mW of SRAM current to the macros'
Liberty power, and its figure is the one to use for the logic, since the
timer's propagation treats the inputs of each gate as independent and
overstates the combinational power.

Standby leakage, with no data activity, at SS. The clocks keep their waveforms in this
analysis, so only its leakage is used here.

.. list-table::
   :header-rows: 1

   * - Threshold voltage (run 013)
     - Instances
     - Leakage
     - Share of the cells' leakage
   * - LVT
     - 10,762
     - 0.087 mW
     - 18%
   * - RVT
     - 39,044
     - 0.070 mW
     - 14%
   * - SLVT
     - 7,308
     - 0.337 mW
     - 68%
   * - all standard cells
     - 57,114
     - 0.494 mW
     - 100%
   * - SRAM macros (typical view, estimate)
     - 12
     - 1.547 mW
     -

An SLVT instance leaks about 46 nW at SS, against 8 nW for LVT and 2 nW for
RVT. The 12.8% SLVT share thus gives two thirds of the standard cells' standby
leakage, against half at 8.1% before run 013. At the cap of 28%, with the
extra SLVT cells taken from RVT, the cells would leak about 0.88 mW. The
SRAMs' leakage comes from their typical view at every corner and is three
times that of all the cells.


IR drop:

The static drop is computed by the open tool's grid analysis at TT (0.70 V)
with the workload activity above, each 128x64 macro at 2.5 mW and each 256x64
at 4 mW, the platform's layer resistances (M8 and M9 at the extraction rules'
values), and every M9 strap of the block's supply pins as a source.

.. list-table::
   :header-rows: 1

   * - Net (run 013)
     - Worst drop
     - Mean drop
     - Limit
   * - VDD
     - 15.6 mV (2.22%)
     - 5.2 mV
     - 3%
   * - VSS
     - 16.3 mV (2.33%)
     - 5.5 mV
     - 3%

Sign-off's own analysis of run 013, in ``make views``, gives 2.29% on VDD and
2.40% on VSS. The drop is highest in the bank channel and in the gaps between
the profile-store banks, where the macro currents join those of the densest
logic.

Pictures of the design of record, run 013 (commit fb8d3f6), as ``make
analyses`` drew them:

.. figure:: images/units.png

   Placement by unit: front end (unpacker, decoder, ingress) blue, phase
   aligner orange, corner-turn red, butterfly unit 0 teal, butterfly unit 1
   green, transform control and profile store yellow, precoder egress purple,
   registers and resets pink, cells added by the flow grey, macros light grey,
   keep-out brown.

.. figure:: images/clock_tree.png

   Clock trees, one line from each driver to each of its loads: core_clk blue,
   its gated branches (working-store words, egress, transform control, reg_clk)
   green, mac_clk red.

.. figure:: images/congestion.png

   Global-route usage, from blue (low) to red (at capacity). The macros show
   red because M1 to M4 are blocked over them.

.. figure:: images/ir_drop.png

   Static IR drop on VDD at TT with the workload's activity, from blue (least)
   to red (15.6 mV). The macros carry no cell pins and show black.

Limits of these figures: only one layout of run 013 was analysed, timing with
crosstalk was run at SS and FF in mode ``func`` only on it, and global-route
usage came from the open router on the final placement, not from the routes
of the flow's own global-route stage.

Hand-off views, interface and design review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hand-off views
^^^^^^^^^^^^^^

The views of release 1.0 were built from run 013's layout into
``build/bfr/views`` and committed in ``views/``. The abstract was
216.00 x 143.64 um with 281 signal pins and 17 shapes on each of VDD and VSS.
The power summary of run 013 gave 94.85 mW, 135.50 mA on each rail and a
worst drop of 2.29% on VDD and 2.40% on VSS. The scan file's chain 0 had
1,710 flip-flops and polarity true.

The models' clock tree paths on run 013 (``work/bfr_top_*.insertion.tsv``)
were these:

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

Verification results
^^^^^^^^^^^^^^^^^^^^

Results of the views' checks on run 013 (views of commit 691ce5e):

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
failed the check (run 014 lists it open, 16.3 ps pessimistic). Its setup arc
of ``axil_arvalid`` was 16.34 ps above the block's (223.76 ps against
207.42 ps), while the clock arrival at the capturing register
``u_regs.axil_rdata[2]`` was the same in the model's session and the block's
(179.67 and 179.70 ps at SS). The data path differed at one gate. The falling
edge through ``u_regs._0806_`` took 82.01 ps in the model's session and
65.07 ps in OpenSTA, because both A1 and B1 of that AO332x1 hang on the net
from ``rebuffer1047``. Timed together, that gate is 16.9 ps slower at SS for a
falling output. The rising edge differed by 5.6 ps, and the hold arcs of
``axil_awaddr[6]`` and ``axil_awaddr[7]`` and the setup arc of
``axil_wdata[0]`` had the same cause. Those hold arcs had been taken as a
property of the model writer, and pessimism was allowed up to 12 ps for them.
Once every arc agreed within 0.5 ps, the check's bound became 2 ps either way.

.. list-table::
   :header-rows: 1

   * - Model
     - Most pessimistic arc, run 013 models of commit 6cfb3e9
     - Most pessimistic arc, after the fix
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

The bad-netlist run on release 1.0 found the difference in 418 s, 77% of the
budget, twice with the same result and time::

  build/bfr/views/bad_netlist/bfr_top.v: input B of \u_regs._1133_ (NOR2x1_ASAP7_75t_R), net \u_regs._0575_, inverted in the D cone of \u_regs.axil_rvalid$_SDFF_PP0_
  bad netlist: exit 1, difference at axil_rvalid in frame 17, 418 s

The checker first tried the synthesis hints on every compare point, a stage
that serves a proof, and ended it undecided with 54,091 points open before its
search found the difference, so the bad-netlist run goes without the hints.
An earlier bad input, one AND2 of butterfly unit 1 replaced by an OR2, ended
without a verdict within the budget.

Design review
^^^^^^^^^^^^^

The plan was reviewed twice against the requirements before design work. The
first review found R1 to R11, the second S1 to S6.

Interface
^^^^^^^^^

Release 1.0 has ID version 0x01 and no report interrupt: CTRL bit 3 and
IRQ_STATUS bit 2 read 0, ``irq`` has the DONE and ERROR terms only, and STATUS
bits 9:8 read 0.

Reference model
^^^^^^^^^^^^^^^

When the model evaluated the approximate multipliers, the plan's estimate put
three butterfly units nearest 48,000 cells, so the saving was judged against
three units. The first synthesis then set ``BFLY_UNITS`` to 2.

Verification
~~~~~~~~~~~~

Verification results
^^^^^^^^^^^^^^^^^^^^

The RTL of the first verification plan was frozen at commit 1c9592d, with
eleven runs in the run list.


From the function run of commit 340807d (run record "Profile bank enables in
the testbench"). Run times are the CPU seconds that Verilator reports for each
run on one thread, build excluded, with the runs started one after another on a
quiet machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Checks
     - Core cycles
     - Run time (s)
   * - workload
     - pass
     - 20
     - 201,246
     - 4.9
   * - ordering (two seeds)
     - pass
     - 87
     - 237,171 and 237,173
     - 4.6 and 4.7
   * - backpressure
     - pass
     - 11
     - 67,195
     - 1.7
   * - malformed
     - pass
     - 17
     - 81,135
     - 2.2
   * - resets_core (two seeds)
     - pass
     - 36
     - 67,851 and 67,853
     - 1.5 and 1.4
   * - resets_mac (two seeds)
     - pass
     - 58
     - 179,029 and 179,033
     - 3.6 and 3.9
   * - resets_reg (two seeds)
     - pass
     - 40
     - 145,433 and 145,435
     - 3.0 and 3.0

The eleven runs take 34.4 s together, against 33.3 s for the testbench before
the bank check and the last ordering step, measured the same way. Inside the
function run, where the runs share the machine with sign-off's other work, they
took 50 s, and sign-off notes that more than 40 s slows its gatesim and mutant
checks. The workload gives ``segment_cycles`` 24,142 at two units, which is
12,071 when scaled to four units against the limit of 16,000. The spacing of
replay ends lies between 24,138 and 24,143 cycles.


.. list-table::
   :header-rows: 1

   * - Figure
     - Function run of 7c6625c
     - Function run of 340807d
     - Sign-off's bar
   * - bench runs passed
     - 11 of 11
     - 11 of 11
     - all
   * - lines reached
     - 99.8% (1,541 of 1,544)
     - 99.8% (1,541 of 1,544)
     - 90%
   * - branches reached
     - 99.6% (817 of 820)
     - 99.6% (817 of 820)
     - 90%
   * - mutants caught over all modules
     - 29 of 30
     - 30 of 30
     - 85%
   * - mutants caught in control logic
     - 20 of 20
     - 20 of 20 (one more proved equivalent)
     - 70%

The one survivor on 7c6625c was the chip enable of profile bank 0
(``u_transform.u_profile_store.g_bank[0].u_bank``) stuck at 1. Two checks now
catch it. The bank check fails every run from the first cycle that it watches,
because the bank is enabled in the power-up reset, and again at every idle
cycle and at every ingest into another slot. The scoreboard also fails both
ordering runs. The bank's write enable is the profile store's common write
request, so with its chip enable stuck the bank takes every word written into
another slot, and the last replay of slot 0 in the ordering run sends the
profile of slot 2. The workload never replays a slot after an ingest into
another one, which is why no run saw this before. One control mutant (the core
reset stuck at 0 on the tap-valid pipeline of the transform control) was proved
to change no output, and sign-off drew another in its place.

The lines and branches not reached are the default of the sine table's case
statement (no index above 256), the default of the transform control's ingest
state machine (no unused state code is entered) and the branch for an ingest


.. list-table::
   :header-rows: 1

   * - Simulation
     - What it checks
     - Result
     - Run
   * - bench on the netlists (sign-off's gatesim check)
     - every bench run on the synthesized and on the routed netlist, from three
       random starts and from all ones
     - not run with this testbench
     - run 010 passed it with the testbench before the last ordering step and
       the bank check
   * - four-state simulation (``make four-state``)
     - no unknown control output and no unknown or closed clock-gate enable after
       the power-up reset, with both streams idle
     - pass, 163 clock gates, 674 samples, no unknown
     - run 010
   * - scan shift (``make scan-shift``)
     - every chain of the routed netlist shifts with its length and polarity,
       with the kit's cell models and no timing
     - pass, 8 of 8 chains, 13,170 flip-flops
     - run 010

Not checked then: the bank check on the netlists (sign-off's gate-level
check). In the synthesized netlist the macro instances keep ``g_bank[b]`` in
their escaped names, which is what the macro model looks for, but no netlist
run had confirmed it.
