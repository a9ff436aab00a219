035: release 1.5.1 from a clean checkout
========================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
cc06d6b (release 1.5.1) with an empty build folder, alone on the machine but
for CI: both syntheses, the three layouts, their views, the three sign-off
runs with the release bars and the project's own checks of each level, among
them ``check-views-liberty-mixed`` for the first time in a whole run
(08:33 to 11:23). The three final DEFs equal release 1.5's (runs 032 and 033)::

    22bf8611d300d1a7...  bfr       (08:41)
    1be76ea288a8c7ad...  bfr-fast  (08:45)
    fcfac0da1da5571a...  bfr-tri   (08:41)

The clone stayed at cc06d6b throughout. The commits made meanwhile in the
main checkout (5ed3705 to c8d5f5e) change documents, the table of runs and the
tools' notes and excerpts, which the build does not read.

Sign-off
--------

Sign-off with the release bars, from each level's log::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 99 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bfr: 31 passed; not applicable: antenna, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bfr-tri: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 123 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bfr-fast: 31 passed; not applicable: antenna, levels, faults

The bench's RTL simulation time moves with the machine's load. The kept
sign-off reports of the three release runs give, in ``rtl_simulation_s``::

    run                                   bfr      bfr-fast   bfr-tri
    035 (this run)                        32.13    31.28      29.69
    033                                   33.19    33.75      30.71
    032, sign-off runs that passed        41.25    38.03      38.85
    032, first attempts (out of memory)   -        37.55      35.93

The record check compares each level's figures with those that run 032 wrote
to ``runs/signoff.csv``, and every one is within its tolerance. The sign-off
runs ended at 09:49 (``bfr``), 09:50 (``bfr-tri``) and 09:56 (``bfr-fast``),
with no check failed and nothing open. The machine had memory to spare: at
most 33 of its 47 GB were in use at the minutes it was read.

.. list-table::
   :header-rows: 1

   * - Sign-off figure (report of each level)
     - ``bfr``
     - ``bfr-fast``
     - ``bfr-tri``
   * - worst setup, worst hold
     - +52.8 ps, +12.4 ps
     - +53.2 ps, +11.6 ps
     - +72.2 ps, +11.1 ps
   * - power at TT on the workload (SRAMs), an estimate
     - 58.79 mW (38.69)
     - 62.52 mW (38.86)
     - 59.03 mW (38.69)
   * - static IR drop, an estimate
     - 1.30%
     - 1.36%
     - 1.80%
   * - DRC beyond the stock block's classes; stock markers
     - 0; 34,509
     - 0; 33,709
     - 0; 27,766
   * - bench's RTL simulation time (``rtl_simulation_s``)
     - 32.1 s
     - 31.3 s
     - 29.7 s

Route counts
------------

``make route-counts`` was run at each level in the clone after the run, on
this run's own layout logs. The log lines it rests on are in the tools'
excerpts (``route_counts.txt``, ``fast_route_counts.txt``,
``tri_route_counts.txt``).

::

    level      overflow after the main passes   final overflow   detailed-route violations   last repair
    bfr        10 tracks on 10 edges            0                0                           no wire changed
    bfr-fast   14 tracks on 14 edges            0                0                           no wire changed
    bfr-tri    13 tracks on 13 edges            0                0                           no wire changed

Each figure is the target's own report (``runs/route_counts.txt``,
``runs/bfr-fast/route_counts.txt``, ``runs/bfr-tri/route_counts.txt``). The
overflow is the total of the global router's final congestion report, which
follows its extra passes. The sign-off DRC check, on the merged GDS, found no
error beyond the stock block's classes at any level (table above).

The table of runs carries these figures. The overflow of earlier runs was read
again with the same target only where their build folders are kept, runs 029,
032 and 033, whose rows now give it (0 after the extra passes, with the same
counts before them as this run's, and no violation). The logs of runs 016 to
031 but 029 are no longer kept, so their rows stay as recorded.

Own checks
----------

Every level gave OWN CHECKS OPEN, on its correlation row alone, which
``signoff/pending`` lists::

    bfr:        30 passed, open: correlation (60.5% of 4,658 nets)
    bfr-fast:   23 passed, open: fast-correlation (59.4% of 4,639 nets)
    bfr-tri:    20 passed, open: tri-correlation (61.8% of 4,994 nets)

``check-views-liberty-mixed`` passed at each level, as it must, on the
timing-model check's MISS for the FF model written with SS and FF loaded in
one session. Its reports equal run 034's byte for byte (late clock insertion
the slow corner's; at ``bfr-fast`` the core_clk mean of early and late
183.64 ps against a mean register arrival of 137.46 ps). The reports that the
own checks write into ``runs/`` (stage losses, crosstalk) equal run 033's but
for the commit that they name. The own checks took from 09:50 to 11:23, most
of it the three netlist workloads of the macro access checks (about 55
minutes side by side) and then ``bfr``'s checks of the shared RTL.

CI
--

``.ci/run`` with an empty HOME, on a second fresh clone of cc06d6b beside
this run's syntheses and layouts, passed in 914 s: the function run (design,
bench, coverage and mutants, SIGNOFF PARTIAL with 4 passed and the lock not
applicable, since a clone there has no lock beside it), the model's
self-tests (17 passed), and at each level synthesis, placement with its
checks, equivalence (EQUIVALENT at each) and the early sign-off (SIGNOFF
PARTIAL, 4 passed).

Figures of the bench, proofs and own checks
-------------------------------------------

These are the figures that the verification plan, section Results, takes from
this run. Paths are relative to the build folder, and ``<level>`` stands for
``bfr``, ``bfr-fast`` or ``bfr-tri``.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Figure
     - ``bfr``
     - ``bfr-fast``
     - ``bfr-tri``
     - Source
   * - verdict with the release bars
     - PASS, 31 passed
     - PASS, 31 passed
     - PASS, 30 passed
     - signoff-<level>.log, the verdict line; signoff/<level>/report.json
       ``verdict``
   * - lock, record
     - 3 of 3, 18 of 18
     - 3 of 3, 18 of 18
     - 3 of 3, 18 of 18
     - signoff/<level>/report.json checks ``lock`` and ``record``
   * - bench check
     - 12 of 12 runs BENCH PASS, 16 of 16 items
     - the same
     - the same
     - signoff/<level>/report.json check ``bench``
   * - clocks applied by the runs (core, MAC)
     - 0.8929 ns, 1.563 ns
     - 0.7812 ns, 1.563 ns
     - 0.8929 ns, 1.563 ns
     - signoff/<level>/report.json check ``bench``, items ``clock/core_clk``
       and ``clock/mac_clk``
   * - ``rtl_simulation_s``
     - 32.134 s
     - 31.282 s
     - 29.691 s
     - signoff/<level>/report.json figure ``rtl_simulation_s`` (no note at
       any level)
   * - segment cycles at two units, scaled to four
     - 24,142, 12,071
     - 24,142, 12,071
     - 24,142, 12,071
     - signoff/<level>/report.json figures ``bench_segment_cycles`` and
       ``segment_cycles_at_4_units``; check ``record`` gives 24,142 recorded
       as 24,142
   * - lines, branches
     - 1,561 of 1,564, 824 of 827
     - the same
     - the same
     - signoff/<level>/report.json check ``coverage``, items ``lines`` and
       ``branches``
   * - mutants, all and control
     - 30 of 30, 20 of 20, one more proved equivalent in each
     - the same
     - the same
     - signoff/<level>/report.json check ``mutants``
   * - gate-level runs
     - 24 of 24, from three random starts and from all ones
     - the same
     - the same
     - signoff/<level>/report.json check ``gatesim``
   * - power workload
     - 179,685 ns at 0.89286 ns
     - 157,229 ns at 0.78125 ns
     - 179,685 ns at 0.89286 ns
     - signoff/<level>/report.json figure ``workload_ns`` and check
       ``power``, item ``period/core_clk``

The report delay bench gave no counts in sign-off in this run: with the
release bars, the coverage and mutant folders (signoff/<level>/coverage/ and
mutants/) hold runs of the top-level testbench alone, and their notes say that
the design's own bench is what binds at a release.

Core cycles of the twelve runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each figure is the core cycle count in the closing summary line of
signoff/<level>/bench/run.test=<run>.log, where every run ended with BENCH
PASS and 0 failed checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - ``bfr``
     - ``bfr-fast``
     - ``bfr-tri``
   * - ``workload``
     - 20
     - 201,246
     - 201,252
     - 201,246
   * - ``ordering``
     - 87
     - 237,171
     - 237,181
     - 237,171
   * - ``ordering,verilator+seed+31,mac_start_ns=3.3``
     - 87
     - 237,173
     - 237,185
     - 237,173
   * - ``backpressure``
     - 11
     - 67,195
     - 67,199
     - 67,195
   * - ``malformed``
     - 17
     - 81,135
     - 81,541
     - 81,135
   * - ``resets_core,...,verilator+seed+11``
     - 36
     - 67,851
     - 67,881
     - 67,851
   * - ``resets_core,...,verilator+seed+21,mac_start_ns=3.1``
     - 36
     - 67,853
     - 67,881
     - 67,853
   * - ``resets_mac,...,verilator+seed+12``
     - 58
     - 179,029
     - 179,069
     - 179,029
   * - ``resets_mac,...,verilator+seed+22,mac_start_ns=2.9``
     - 58
     - 179,033
     - 179,075
     - 179,033
   * - ``resets_reg,...,verilator+seed+13``
     - 41
     - 145,443
     - 145,455
     - 145,443
   * - ``resets_reg,...,verilator+seed+23,mac_start_ns=2.6``
     - 41
     - 145,445
     - 145,455
     - 145,445
   * - ``report_irq``
     - 113
     - 283,747
     - 283,781
     - 283,747

The reset runs also take ``verilator+rand+reset+2``, shown as ``...``.

Own checks
~~~~~~~~~~

Every own check's log is <level>/ownchecks/<check>.log, and its exit status is
in <level>/ownchecks/status.tsv. The checks of the shared RTL ran at ``bfr``
alone.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Figure
     - ``bfr``
     - ``bfr-fast``
     - ``bfr-tri``
     - Source
   * - own checks
     - OPEN, 30 of 31 pass, ``correlation`` open
     - OPEN, 23 of 24 pass, ``fast-correlation`` open
     - OPEN, 20 of 21 pass, ``tri-correlation`` open
     - signoff-<level>.log, closing own-check lines;
       <level>/ownchecks/status.tsv
   * - scan shift: chains, flip-flops on a chain, spares left out, longest
       chain
     - 8 of 8, 13,189 of 13,189, 61, 1,719
     - 8 of 8, 13,189 of 13,189, 61, 1,718
     - 8 of 8, 13,189 of 13,189, 48, 1,719
     - <level>/ownchecks/scan-shift.log, chain table and result
   * - four-state simulation
     - pass, 187 clock gates, 674 samples, no unknown
     - not run
     - not run
     - bfr/ownchecks/four-state.log
   * - unit proofs, each by k-induction
     - corner turn 711 s, profile store 97 s, wrappers 2 s each
     - not run
     - not run
     - bfr/ownchecks/unit-equiv.log, elapsed time of each proof
   * - unit proof covers
     - corner turn 561 s, ``second_bank_read`` at step 9 and
       ``written_read`` at step 17; profile store 22 s, ``written_read`` at
       step 17
     - not run
     - not run
     - bfr/ownchecks/unit-equiv.log
   * - report delay bench, ``+reg_phase=0`` and ``=1``
     - pass, 121 checks and 16 stores, 91 checks and 12 stores, delay 2 or 3
       core cycles as the rule gives
     - not run
     - not run
     - bfr/ownchecks/report-delay.log
   * - late store event, ``+reg_phase=0``
     - 8 of 97 checks fail over 13 stores, ``irq`` at t + 4 where t + 2 is a
       reg_clk edge, BENCH FAIL as required
     - not run
     - not run
     - bfr/ownchecks/report-delay-late.log
   * - late STORED_SLOT, both phases
     - 3 of 121 and 2 of 91 checks fail, each a STATUS read at t + 4 or
       t + 5 that gives the previous slot
     - not run
     - not run
     - bfr/ownchecks/report-delay-slot-late.log
   * - stored slot mutants
     - 10 of 10 caught
     - not run
     - not run
     - bfr/ownchecks/slot-mutants.log
   * - random starts in Verilator
     - 240 of 240 pass
     - not run
     - not run
     - bfr/ownchecks/random-start.log
   * - pending event never cleared
     - ``store_single`` fails at 39,877 ns (the log names no store)
     - not run
     - not run
     - bfr/ownchecks/store-single-bad.log; tests/store_single_bad/run.log
   * - pin order against release 1.1
     - 0 of 4 edges differ
     - 0 of 4
     - 0 of 4
     - <level>/ownchecks/pin-order.log
   * - corner-turn bank access cycles per core cycle, RTL and netlist;
       macros that differ
     - 0.04071, 0.04075; 0 of 12
     - 0.03562, 0.03566; 0 of 12
     - 0.04071, 0.04075; 0 of 12
     - <level>/ownchecks/macro-access-check.log
   * - mixed-corner FF model: result, late core_clk insertion
     - MISS, 229.92 ps
     - MISS, 240.58 ps
     - MISS, 227.54 ps
     - <level>/ownchecks/check-views-liberty-mixed.log, clock port table
   * - FF model of record: late core_clk insertion
     - 140.62 ps
     - 148.21 ps
     - 147.76 ps
     - <level>/ownchecks/check-views.log, the FF table's clock ports
   * - mixed model's late core_clk insertion over the model of record's
     - 89.3 ps
     - 92.4 ps
     - 79.8 ps
     - the two rows above
   * - ``fb_axis_tvalid`` setup, mixed model against block
     - within 2 ps
     - 155.29 ps against 162.52 ps, 7.23 ps optimistic
     - within 2 ps
     - <level>/ownchecks/check-views-liberty-mixed.log

The mixed-corner figures equal run 034's. The CI figure that the verification
plan gives beside this run (914 s on a fresh clone of cc06d6b) comes from the
CI run's own log, not from this build folder.

Not run
-------

The views' power summaries (rail and strap currents, the drop on each rail)
are not built by ``make signoff`` and were not made in this run, so the
figures of them that the integration notes and the hand-off views give still
come from uncommitted summaries of earlier builds. No figure of this run was
compared with another kind of machine.
