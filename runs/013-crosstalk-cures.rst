013: the layout closed with crosstalk timed and cured
======================================================

The analysis of the design of record (commit 92afdcd, run 011 and the RC of
run 012) timed the routed block once with switching neighbours. Setup at SS
fell to -28.4 ps on 166 endpoints, mostly in the butterfly units, and hold at
FF to -11.9 ps on 479 endpoints, mostly the words of the feedback FIFO. The
layout had never been repaired for it, because the floorplan hook turned the
tool's crosstalk cures off. Sign-off times plain tables only, so it passed.

Fix
---

The floorplan hook now has every layout step from the floorplan on time the
neighbours of each net and cure the nets they disturb. The aim of the timing
is held to that one term: the late and early factors stay at one, the fitted
terms are off, and the layout parts that the aim would also switch on keep the
stock flow's behaviour. Scripts that report sign-off's figures from these
databases (stage margins, correlation, clock arrivals, analyses and the timing
models) turn the aim off again and time plain tables. The wire load that
synthesis takes was fitted again to the placement of this flow (11% less wire
in total, 38% less at fanout 8), so the run was made twice:

- 013a: crosstalk cures, wire load of run 011 (48,124 synthesized cells).
- 013b: crosstalk cures, wire load fitted to 013a's placement (48,158 cells).
  This is the design of record from commit fb8d3f6 on.

Each took about 5 minutes from synthesis to GDS (synthesis on 4 threads,
layout on 8).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 011, analysis)
     - 013a
     - 013b
   * - setup at SS, plain tables (sign-off ``--only slack``)
     - +30.7 ps (run 012)
     - +78.7 ps
     - +69.7 ps
   * - hold, plain tables (sign-off ``--only slack``)
     - +9.1 ps (run 012)
     - +11.3 ps
     - +10.5 ps
   * - setup at SS with neighbours timed
     - -28.4 ps, 166 failing
     - +40.5 ps
     - +20.8 ps
   * - hold at FF with neighbours timed
     - -11.9 ps, 479 failing
     - +7.4 ps
     - +9.6 ps
   * - hold buffers (clock tree stage, global route stage)
     - not counted
     - 3,339 and 1,280
     - 3,676 and 1,300
   * - global-route overflow after repair
     - 0
     - 6 tracks
     - 1 track
   * - router DRC, antenna faults
     - 0, 0
     - 0, 0
     - 0, 0
   * - standard-cell area (no fill, taps or macros)
     - 9,299 um2 (run 010)
     - 9,398 um2
     - 9,444 um2

The crosstalk figures come from ``make analyses`` (``tools/crosstalk.tcl``) on
the flow's own extraction, which also gives the plain figures of the first
row within 8 ps. Lines of 013b at SS::

  crosstalk: tables         setup worst   64.5 ps, worst 500 mean  101.9 ps,   0 failing
  crosstalk: neighbours     setup worst   20.8 ps, worst 500 mean   73.0 ps,   0 failing, reference 500 change: mean  -27.6, largest  -59.2 ps
  crosstalk: neighbours     hold  worst   29.6 ps, worst 500 mean   41.9 ps,   0 failing

and at FF::

  crosstalk: neighbours     hold  worst    9.6 ps, worst 500 mean   12.3 ps,   0 failing

Sign-off of 013b (``signoff run --only slack,electrical -j 4``, 11 minutes)::

  PASS  electrical   13 of 13 items passed, 634 s
  PASS  slack        36 of 36 items passed, 670 s
  figures: period_ns=0.89286 setup_slack_ns=0.069668 hold_slack_ns=0.010545

The hold repair pays the 10 ps hold margin on top of the neighbours' share,
which the tool notes as a margin paid twice where it was set for crosstalk.
The margin was set for the spread of estimates against extraction, not for
crosstalk, so it stays. About 5,000 hold buffers cost roughly 1% of cell area.

Stage margins and correlation of 013b
-------------------------------------

``make margins-all`` on plain tables, worst 500 endpoints of each stage
(``runs/stage_margins.txt``):

.. list-table::
   :header-rows: 1

   * - Stage pair
     - Margin
     - Worst loss
     - Endpoint
   * - synthesis to placement
     - 120 ps
     - -5.8 ps (a gain)
     - ``g_unit[0].u_unit.load_product_common_low_s4[20]``
   * - placement to clock tree
     - 60 ps
     - 33.9 ps
     - ``u_angle_decode.first_low_3[16]``
   * - clock tree to global route
     - 35 ps
     - 17.4 ps
     - ``u_pc_egress.pc_axis_tdata[38]``
   * - global route to routed
     - 30 ps
     - 11.0 ps
     - ``g_unit[0].u_unit.operand_sum_s2[16]``

``make correlation`` (``runs/correlation.txt``, ``runs/correlation_table.txt``,
``runs/correlation_attempts.txt``): all of the worst 500 endpoint slacks agree
within 30 ps (largest +7.1 ps), and wire capacitance at global route is within
10% of OpenRCX on 55.3% of 4,401 nets over 20 um, against 95%. The three
estimates tried reach 46.1%, 65.2% and 67.4%. Even routed lengths with the
routed density of each net give only 67.1%, so the rest is the exact shape of
the neighbours, which no estimate before routing has. The item stays open.

Not done
--------

- Crosstalk in mode ``shift`` and at TT was not timed.
- Only one draw of each variant was made, so the 9 ps between 013a and 013b
  at sign-off is within the spread of one layout to the next (run 011).
