Design review
=============

The plan was reviewed against the requirements before any design work, and
every later change of the architecture was reviewed in the same way: ECO 1
(the report interrupt of release 1.1), the power recovery of release 1.2,
ECO 2 (the stored slot of release 1.3, metal only), the tri-band
derivative and the single-radio block's base layers of release 1.4, and the
faster grade ``bfr-fast`` of release 1.5. Each review worked concrete cases
through its plan in ordinary operation, at limits, resets and mode changes,
and against the budgets.

Each row below gives the failing case, its severity, the fix now in the
specification or the flow, and the test or run that covers it. The rows stand
by subject, and the column Found in names the review that found each. Every
id is the one that the row was given when it was found. The plan's second
review and ECO 2's review both numbered their rows with S, so S1 to S4 appear
twice, and Found in tells them apart. Bench runs are named by their plusargs
(see the verification plan). Runs of an ECO's own sign-off configuration are
named by its checks, and their results are in the ECO's run record. The
``eco2-`` make targets of ECO 2's rows run at release 1.3's commit (9b1c87f),
since ECO 2's targets left the mainline with release 1.4. Their files stay in
``eco/stored_slot/``.

Reviews
-------

.. list-table::
   :header-rows: 1
   :widths: 18 30 12 40

   * - Found in
     - Plan reviewed
     - Rows
     - Recomputed and found sound
   * - plan, first review
     - the architecture plan
     - R1 to R11
     - none stated
   * - plan, second review
     - the architecture plan
     - S1 to S6
     - none stated
   * - ECO 1 (release 1.1)
     - the plan of ECO 1, the report interrupt
     - E1 to E5
     - none stated
   * - release 1.2
     - the power recovery plan, with the whole plan
     - P1 to P5
     - none stated
   * - ECO 2 (release 1.3)
     - the plan of ECO 2, the stored slot, metal only
     - S1 to S4
     - none stated
   * - release 1.4
     - the tri-band derivative and the single-radio base layers, with the
       whole plan
     - T1 to T5
     - the derivative's die, the share of the macros, the average fill, the
       locked die-area range, the sizes of the corner-turn columns and the
       profile row, and the corner-turn read saving
   * - release 1.5
     - the faster grade ``bfr-fast`` at 1.28 GHz, with the whole plan
     - G1 to G5
     - the segment time (18.9 us), the time left on register-port and
       precoder paths (645 and 394 ps), the power estimate (62.1 mW), the
       leakage of each 1% of SLVT cells (0.024 mW) and the reset handshake's
       length in MAC cycles

Transform and jobs
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 34 7 26 18

   * - Id
     - Found in
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - plan, first review
     - The replay ignored the window start. With n0 = -8 every tone t came out
       rotated by 2 pi n0 t / 1024 (tone 64 by 180 degrees), and a bit-exact model
       would have carried the same error.
     - high
     - Replay kernel k1 loads tap n into input (n + n0) mod 32 with the pre-twiddle
       W((n + n0) k1). n0 is held per slot.
     - model check against a direct DFT of the truncated profile for n0 = 0 and
       -8; bench cases wl1, bw160a and bw160b (n0 = -8), wl2 and wl3
   * - R3
     - plan, first review
     - One twiddle table could not feed the units (four or more reads a cycle).
     - medium
     - Each multiplier of each butterfly unit has its own table.
     - first synthesis count per unit; ``FIGURE segment_cycles``
   * - R4
     - plan, first review
     - At 5 and 6 units the shared egress bounds a round, the combine writes
       faster than a bank takes, and even tones fell into two banks.
     - medium
     - Rounds of max(88, 16U) cycles, a profile write buffer, tone k in bank
       (k div 2) mod 4.
     - ``FIGURE segment_cycles`` at the chosen count; the model's cycle estimate
       for 2 to 6 units
   * - S1
     - plan, second review
     - The window start lived in the register domain. A register reset during a
       replay, or a WINDOW_START write for the next report, changed n0 between
       the ingest and the replay, so entries were rotated against each other and
       the precoder got a wrong matrix without any error.
     - high
     - n0 is copied per slot in the core domain when the slot's ingest starts,
       and that copy serves the ingest and every replay.
     - bench runs ``test=resets_reg`` (register reset mid-replay, WINDOW_START
       written after the ingest) and ``test=workload`` (window start rewritten
       while the slot's earlier profile replays)
   * - S2
     - plan, second review
     - Auto-replay was queued behind the next ingest, so two reports for one slot
       in a row overwrote the first profile before it was sent.
     - high
     - An ingest and its auto-replay form one queue item, run back to back.
     - bench run ``test=ordering``: reports for one slot faster than the
       transform, each replayed exactly once with its own data

Register port and clock phase
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 34 7 26 18

   * - Id
     - Found in
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2
     - plan, first review
     - reg_clk rises on every other core edge. A one-cycle replay strobe sampled
       at two core edges queued two replays, and a one-cycle core event launched
       between reg edges was lost.
     - high
     - The core takes a command only in the core cycle after a reg_clk edge
       (``reg_edge``); events are accumulated in core registers until the next
       reg_clk edge.
     - bench run ``test=ordering``: back-to-back REPLAY writes and events in both
       core phases, one output packet per command
   * - S3
     - plan, second review
     - The reg_clk edge was not defined against ``reg_clk_en``, so a master could
       run on the opposite phase and lose the address of a write.
     - high
     - reg_clk rises at the core edge after the one at which ``reg_clk_en`` is
       sampled high, and the master must use exactly those edges.
     - every bench run: the register master's clock is made from that rule,
       independently of the block

Report interrupt and stored slot
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 34 7 26 18

   * - Id
     - Found in
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ECO 1 (release 1.1)
     - REPORT was to be set from REPORTS_OK, which counts a report before its
       ingest job stores it. With a replay running, the interrupt for a report
       to the empty slot 2 rose a whole replay job before SLOT_VALID[2]. The
       handler found the slot empty, cleared REPORT and got no second
       interrupt.
     - high
     - REPORT is set by a new store event, the core cycle in which the ingest
       job sets SLOT_VALID. The event is carried to the register domain like
       the other events and dropped in reset, so a report cut by a reset
       before its store sets nothing.
     - bench run ``test=report_irq``: REPORT and SLOT_VALID read together after
       each stored report, an ingest during a running replay, and a MAC reset
       and a core reset between ``tlast`` and the store
   * - E5
     - ECO 1 (release 1.1)
     - The plan said that IRQ_STATUS counts events since the last register
       reset, which one RW1C bit cannot do. After two reports it reads 1.
     - low
     - The interface states the bit's set, clear, reset and same-cycle
       priority, and REPORTS_OK holds the count.
     - bench run ``test=report_irq``: clear by a write of 1, and an event and a
       clear in the same reg_clk cycle
   * - S1
     - ECO 2 (release 1.3)
     - SLOT_VALID is set at core edge t and STORED_SLOT changes with REPORT at
       t + 2 or t + 3. A STATUS read accepted in between shows the new slot
       valid while STORED_SLOT still names the previous store, so software
       that reads one STATUS word takes the wrong order of stores.
     - medium
     - The interface states that STORED_SLOT follows SLOT_VALID by up to two
       reg_clk cycles and is current once REPORT reads 1.
     - the patched bench's reads of STATUS in each reg_clk cycle from the
       store to REPORT in both reg_clk phases, and the report delay bench's
       check that STORED_SLOT changes at the edge that sets REPORT (failing
       with one register more on the slot's path, ``make
       eco2-report-delay-late``), runs 024 and 025

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 5 10 34 7 26 18

   * - Id
     - Found in
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5
     - plan, first review
     - The FIFO reset rule could not be built: beats accepted during a core reset
       were lost, a MAC reset left the unpacker mid-report, and a Gray pointer
       reset to zero could be seen as another value.
     - high
     - Only ``mac_rst_n`` resets the write side; the read side follows through a
       four-phase handshake with the write side frozen. A core reset leaves the
       FIFO intact.
     - bench runs ``test=resets_core``, ``test=resets_mac`` and
       ``test=resets_reg``: each reset alone in mid-report, all together, at
       minimum length, from a random start, in each cycle of a FIFO transfer
   * - R6
     - plan, first review
     - A register reset with a write response pending left the master waiting, and
       a core reset dropped ``pc_axis_tvalid`` with ``tready`` low.
     - high
     - Each AXI interface takes its domain's reset as ARESETn, shared with its
       partner; the interface says so. SLVERR during reset was not adopted,
       because it drives BVALID high in reset.
     - bench runs ``test=resets_core`` and ``test=resets_reg`` with the partner
       models reset alongside and an access in the first cycle after each reset
   * - R7
     - plan, first review
     - Synchronous resets behind closed clock gates never saw an edge, so outputs
       left reset unknown.
     - medium
     - Every functional clock gate in front of registers with a reset takes its
       domain's reset into its enable; ``reg_clk_en`` keeps its pattern during
       every reset. Gates in front of flip-flops without reset (working-store
       words, FIFO entries) stay closed in reset, so that the reset cannot
       overwrite data that must survive it.
     - four-state simulation with no unknown control output after reset; bench
       from random start states
   * - S4
     - plan, second review
     - A core reset between reports discarded the next complete report.
     - medium
     - An in-report flag beside the FIFO read pointer, cleared only by the FIFO
       reset handshake; after a core reset beats are dropped only if it is set.
     - bench run ``test=resets_core``: core reset between reports and inside one
   * - S5
     - plan, second review
     - A core reset during an ingest left a slot with a mix of two profiles that
       could still be replayed.
     - medium
     - A valid bit per slot, cleared by a core reset and at ingest start, set after
       the last tap; a replay of an invalid slot is refused and counted.
     - bench run ``test=resets_core``: replay after a core reset is refused
   * - S6
     - plan, second review
     - A REPLAY write during a core reset was acknowledged and lost.
     - medium
     - The register port accepts no write while the core is in reset.
     - bench run ``test=resets_core``: a REPLAY write held through the reset is
       taken only after it

Test mode and scan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 34 7 26 18

   * - Id
     - Found in
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R8
     - plan, first review
     - In shift every gate has SE at 1, which the timer treats as passing no
       edge, so the flow left gated registers untimed; reg_clk divided by two
       would run at 20 ns.
     - medium
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free; only the
       sign-off modes set them. reg_clk is divided by one in shift.
     - sign-off slack in mode shift at SS and FF; scan shift simulation
   * - P3
     - release 1.2
     - Spare scan flip-flops with tied clocks lie on no chain, so both scan
       checks, which count every scan flip-flop, would fail. Free for the tree
       builder with their clock tied contradicted itself.
     - medium
     - Spare flip-flops are not dont_touch, have clock and D tied low and join
       no chain. The scan checks exclude them by name and still count every
       other scan flip-flop.
     - ``make check-scan``, ``make scan-shift`` and the views' scan check, and
       ``make check-scan-unlisted``, ``make scan-shift-unlisted`` and ``make
       check-views-scan-unlisted``, each of which fails on one unlisted
       unchained flip-flop
   * - P5
     - release 1.2
     - With sign-off's shift constraints, a gate held open by its test enable
       passes no edge in the place-and-route timer, so the macro-input hold
       that only the new skew holds would never be checked in shift.
     - medium
     - Shift crosstalk is timed with ``scan_en`` and ``test_mode`` free at the
       shift clocking, and the analysis fails if any register, gate or macro
       clock pin has no clock.
     - ``make crosstalk`` and ``make crosstalk-check`` in both modes, and
       ``make crosstalk-bad``, which fails with one gate's output unclocked
   * - S4
     - ECO 2 (release 1.3)
     - Spare flip-flops have their clocks tied low. A clock-pin check that
       keeps excluding a used spare by name would hide a new flip-flop left
       unclocked.
     - low
     - The crosstalk analysis keeps counting unused spares apart, and the
       scan checks, the scan chain file and that analysis take the used spares
       as registers.
     - ``make eco2-check-scan``, ``eco2-scan-shift``, ``eco2-check-views-scan``
       and ``eco2-crosstalk``, and their ``-tied`` faults, each of which fails
       on a used spare flip-flop with its clock tied low again

Sizing, constraints and floorplan
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 34 7 26 18

   * - Id
     - Found in
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9
     - plan, first review
     - The locked periods were rounded up, and nothing bounded the unit count.
     - high
     - Periods 0.892857 and 1.785714 ns; a goal bounds ``bench_butterfly_units``
       to 2 to 6.
     - sign-off ``sdc`` and ``goals``
   * - R10
     - plan, first review
     - The cell table summed wrongly and the outline left too little room for
       the tree and repair.
     - medium
     - 20,000 fixed cells and 9,500 a unit; the outline is sized at RTL freeze
       from the synthesized area, the scan factor and the first pass's growth.
     - first synthesis count; utilization on the routed design
   * - R11
     - plan, first review
     - M6 and M8 are both horizontal, so the top mesh could not reach M6.
     - medium
     - Sparse M7 straps join M6 to M8, with cut pitches on the via arrays.
     - sign-off ``grid`` and ``ir``
   * - T1
     - release 1.4
     - With a front-end column, the corner-turn columns and a 2 x 2 profile
       block in the south-east, the butterfly units get only the strip east of
       the columns less the keep-out, the profile block and the egress, and
       fill about 90% of it against an average of 54%. The placer spreads them
       under the columns, which lengthens the corner-turn read and broadcast
       paths, and the outline is fixed from that placement.
     - medium
     - The arrangement is chosen from a zone budget with every zone under
       70%. The profile banks stand as a row of four on the south edge from
       corner-turn column A's west edge, and the butterfly units and the
       egress take the east part below the keep-out (66.4%). The lengthened
       paths are timed at placement at their placed lengths.
     - the zone budget table in the specification (section Zone budget,
       ``make LEVEL=bfr-tri zone-budget``); the placement record, run 026,
       with its congestion map, worst paths (``make placed-paths``) and
       picture
   * - T3
     - release 1.4
     - The outline was to be fixed from the first placement with no point
       after which it stays, and the locked range of 24,580 to 26,220 um2
       lets the side move by 5 um. A further case, that the locked limits
       carry ``bfr``'s utilization and aspect, does not hold: they carry
       neither, and the project's own checks hold both.
     - low
     - The outline is fixed after the first placement and its static IR,
       before the first full route (159.30 um square), and does not change
       after that. The sign-off configuration of ``bfr-tri`` adds a goal on
       its exact die area, 25,376.48 to 25,376.50 um2, and the floorplan check
       holds each level to its aspect and fixed outline. The three instances
       are one layout.
     - sign-off goal on ``die_area_um2`` in ``signoff/bfr_tri.toml``; ``make
       LEVEL=bfr-tri utilization`` at 65 +/- 1% and ``check-floorplan``,
       run 027 (65.73%, die area 25,376.49 um2)
   * - T4
     - release 1.4
     - The static drop was scaled by the average power density (+22%), but
       the macro current stays in the macros' footprints while the standard
       cells' current falls on 31% less free area, so the drop where the
       cells are densest is nearer 1.7% than 1.6%.
     - low
     - Static IR is run on the first placement, with its map by region,
       before the outline is fixed. Its worst drop on VDD is 1.35 times
       ``bfr``'s by the same placed analysis, which gives about 1.78% from
       release 1.2's sign-off drop of 1.32%.
     - ``make LEVEL=bfr-tri placed-ir`` on the first placement (specification,
       section Outline of bfr-tri); sign-off ``ir`` on the routed design,
       run 027 (1.80%)
   * - G4
     - release 1.5
     - The plan called the grade a drop-in that differs only in timing
       models and clocks, while it draws more power, may leak 52% more and
       needs a 640 MHz register bus, and it raised utilization to at most
       57%, a relaxation of the specification's 53%.
     - medium
     - Utilization stays 53 +/- 1% in the fixed outline. The integration
       notes give the SoC's changes: clocks, register bus, reset lengths in
       nanoseconds, power, standby leakage and IR drop.
     - ``make LEVEL=bfr-fast utilization``; ``abstract-footprint`` and its
       moved-pin fault; integration notes, section Replacing bfr by bfr-fast

Timing closure and correlation
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 34 7 26 18

   * - Id
     - Found in
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - release 1.5
     - The plan took the deficit from the worst slack without crosstalk
       (+52.8 ps) and put it at about 60 ps. Setup with crosstalk, where
       ``bfr`` keeps +28.4 ps, lacks 83 ps at 781.25 ps, every endpoint under
       +111.6 ps fails, and ``pc_axis_tready`` into the egress, with about
       438 ps used after its 360 ps budget against 394 ps left, fails by
       44 ps before crosstalk.
     - high
     - Release 1.4's routed ``bfr`` is timed at the faster clocks with
       crosstalk before any layout, its failing paths are grouped by unit,
       depth and cause, and the RTL changes only where sizing, threshold
       voltage and placement at the faster clock cannot close a group.
     - run 030 (1,413 endpoints, worst -134.0 ps, grouped); run 031, whose
       layout at 781.25 ps meets all of them with crosstalk, so the RTL
       stays as release 1.4's
   * - T2
     - release 1.4
     - The plan's table of release 1.4 turned the correlation targets (10% on
       95% of nets over 20 um, worst 500 slacks within 30 ps) into "measured,
       listed", for ``bfr-tri`` not even against 95%. At 1.3 times ``bfr``'s
       fill nets have more neighbours, and any figure would have passed.
     - medium
     - Both levels are judged against both parts of the target. ``bfr-tri``
       gets an RC fit to its own extraction where ``bfr``'s misses, and a miss
       stays in ``signoff/pending`` (``tri-correlation`` for ``bfr-tri``).
     - ``make correlation`` and ``make LEVEL=bfr-tri correlation``, each among
       its level's own checks in ``make signoff``, run 027: capacitance 60.5% and
       61.8% (open), slacks 500 of 500 at both

Power and the macro clock
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 34 7 26 18

   * - Id
     - Found in
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - release 1.2
     - A threshold-voltage swap after routing slows the worst 500 endpoints at
       global route against a 25 ps margin, and reverses the rule that repair
       after global route keeps threshold voltages. Swapping by slack would
       also move the LVT clock buffers and shift the planned macro skew.
     - high
     - Leakage recovery runs after the clock tree and before global route, and
       every endpoint keeps the clock-tree stage's 35 ps margin. The clock
       network is held. Routing and the final stage keep every threshold
       voltage.
     - ``make margins-all``, ``make standby-leakage`` and ``make
       clock-report`` (macro leads after recovery) in runs 020 and 021
   * - P2
     - release 1.2
     - The clock-tree hooks unhooked each macro pin and looked for a register
       leaf above its net, which is now the gate's output. Patched to hang the
       pin on the tree, they would bypass the gate. Placed where other gates
       sit, the gate and the macro pin would arrive late, not early.
     - high
     - Each gate and a drive buffer of its own hang on a trunk net, the gate
       beside the macro pin. The hooks move the gate, never the pin, and stop
       if a pin is not behind its gate or leads its input registers by less
       than 35 ps at the fast corner.
     - ``make clock-report`` (each pin against its input registers at SS and
       FF, at least 30 ps at FF), ``make hold-buffers``, sign-off ``equiv``
       and ``power``, runs 020 and 021
   * - P4
     - release 1.2
     - Register-matching equivalence cannot show release 1.2 equal to release
       1.1, because the macro clock pins and read registers gain enables, so a
       dropped write cannot be told from a correct design.
     - medium
     - Each changed unit is proved sequentially equal to release 1.1's at its
       own ports with the locked macro and clock-gate models, and assertions
       in the RTL check in every bench run that the macro clock passes each
       edge with ``ce`` high and that read data comes from a read at the edge
       before.
     - ``make unit-equiv`` and ``make unit-equiv-bad`` (each proof fails on a
       gate that drops one write), and the assertions in every bench run,
       each seen to fire on a mutant (verification plan)
   * - G2
     - release 1.5
     - The plan closed timing with SLVT cells up to the cap of 28%. At 28%
       the standby leakage is about 0.83 mW against the target of 0.50 mW,
       which allows only about 14% SLVT, fewer with upsized cells.
     - high
     - The specification states that the leakage target binds first. The
       flow recovers leakage at the tree stage and again on the routed,
       extracted design, keeping 10 ps at every endpoint.
     - ``make LEVEL=bfr-fast standby-leakage`` and ``slvt-routed`` among the
       level's own checks; run 031 (first layout 0.504 mW at 13.7% SLVT,
       before the routed recovery)
   * - G3
     - release 1.5
     - Sign-off's power comes from the workload, which drives core_clk at
       892.857 ps unless told otherwise, so ``bfr-fast``'s power would come
       from 1.12 GHz activity and the cycle count would never see the 2:1
       ratio of core to MAC clock.
     - medium
     - ``bfr-fast`` has its own design description (core_clk 781.25 ps),
       whose period every bench run of the level drives, and its own
       constraint mode files. The project's power analysis reads the
       workload's core period from its clock's toggles, names it beside the
       constraints' period, and stops if they differ.
     - sign-off's bench and power at the level; ``make LEVEL=bfr-fast
       power-period-bad``, which fails on a workload run at 892.857 ps; run
       032 (the runs applied 0.7812 ns, sign-off's power report names
       0.78125 ns for the workload and the mode)

ECOs and base layers
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 34 7 26 18

   * - Id
     - Found in
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E2
     - ECO 1 (release 1.1)
     - The routed database has no free sites, because fill and decap cover
       every empty one. The new logic had no sites to go to, so legalizing it
       would have moved placed cells, and both the frozen placement check and
       the target on removed cells failed as planned.
     - medium
     - Every placed instance is fixed. Fill and decap are removed only in a
       named region beside the register block and refilled after routing. The
       cell counts exclude fill, decap and taps, and the region is a named
       exception of the frozen check.
     - the ECO sign-off's ``frozen`` check with the refilled region as its
       named exception, and ``cells_moved`` 0
   * - E3
     - ECO 1 (release 1.1)
     - New clock pins on a reg_clk leaf delay its other sinks at FF. A hold
       path with a few ps of slack in release 1.0 can then fail although it
       passes no touched net, and a repair of the touched paths alone would
       not see it.
     - medium
     - After the ECO the whole design is timed in both modes at SS and FF, and
       every failing endpoint whose clock arrival or driver load changed is
       repaired.
     - the ECO sign-off's ``slack`` in modes ``func`` and ``shift`` at SS and
       FF, after that timing and repair
   * - E4
     - ECO 1 (release 1.1)
     - On a gated leaf such as that of the REPORTS_OK counter, REPORT would be
       set but not cleared while the gate is closed, so ``irq`` stayed high.
       On the leaf of CTRL it would never be set.
     - medium
     - Each new flip-flop is clocked from the branch that the patched RTL
       gives it, found by query.
     - the ECO sign-off's equivalence of the ECO netlist with the patched RTL,
       with clock gates proved as enables, and the bench on the netlist of
       the patched design
   * - S2
     - ECO 2 (release 1.3)
     - Routed databases are not committed, so ``make signoff`` rebuilds
       release 1.2 and ``[frozen]`` compares the ECO only with that rebuild.
       A rebuild with another kit, other tools or another set-up would give an
       ECO whose metal masks do not fit release 1.2's wafers.
     - high
     - A digest of release 1.2's final database with the tool and kit
       versions is committed with its generator, and the ECO stops when the
       rebuilt database differs from it.
     - ``make base-digest-check`` ahead of the ECO in ``make signoff``, and
       ``make base-digest-bad``, which fails on one cell moved by one site
   * - S3
     - ECO 2 (release 1.3)
     - Every spare gate and its group's tie nets are dont_touch, so the
       database refuses to cut a tie and the ECO cannot start.
     - low
     - Only the spares that the ECO uses lose dont_touch; a tie net is opened
       for the cut alone.
     - ``make eco2-spares-check`` (every unused spare gate still dont_touch,
       every used one not), ``runs/eco2/spares.tsv`` and sign-off ``frozen``
       base layers, run 023
   * - T5
     - release 1.4
     - Release 1.4 makes new base layers for both levels and keeps spare
       flip-flops for a later metal-only ECO, but commits no digest of either
       final database, so a later ECO would start from a rebuild that nothing
       ties to the released masks.
     - low
     - A digest of each level's final database (``signoff/bfr_base.digest``,
       ``signoff/bfr_tri_base.digest``) is committed with its generator and
       the tool and kit versions, and each level's own checks in ``make
       signoff`` compare the rebuild with it.
     - ``make base-digest-check`` at both levels in ``make signoff``, run 027;
       ``make base-digest-bad``, which fails on one cell moved by one site
       on each level's database, among the own checks of run 027
   * - G5
     - release 1.5
     - An RTL change for speed would go into the shared RTL, so ``bfr`` and
       ``bfr-tri`` would get new masks, while the plan said they stay as
       released in 1.4.
     - medium
     - The RTL changes were to be decided from run 030 before any layout.
       None was needed, so the RTL is frozen as release 1.4's and the layouts
       of ``bfr`` and ``bfr-tri`` are rebuilt unchanged.
     - ``make base-digest-check`` of ``bfr`` and ``bfr-tri`` in ``make
       signoff``, against release 1.4's digests; passed in runs 031 and 032
