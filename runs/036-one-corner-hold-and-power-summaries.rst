036: hold at FF with one corner a session, and the power summaries from a run
===============================================================================

Every layout stage, and ``make hold-margin``, loads the SS and FF libraries
in one session, and the place-and-route tool then times the FF A-to-Y arcs of
the RVT XOR2x1, XOR2x2, XNOR2x1 and XNOR2x2 cells on other tables
(specification, section Known limitations). The hand-off's supply figures came
from power summaries that were not committed. This run measures the first on
release 1.5's layouts and builds the second from a run, with the checks that
release 1.5.2 adds to every level's own checks. No layout was made: it reads
run 035's build (a clean clone of release 1.5.1, cc06d6b), whose final DEFs
are release 1.5's (``22bf8611...``, ``1be76ea2...``, ``fcfac0da...``).

Scripts at commits e40acb3 (``make corner-hold``, ``make power-summary``) and
d4fcb4f (committed summaries), 4 threads a session, three levels side by side,
about 2 minutes in all. The tables are kept in the machine's cache, not in the
repository. The reports were committed in 50d8517 as ``runs/corner_hold.txt``,
``runs/bfr-fast/corner_hold.txt`` and ``runs/bfr-tri/corner_hold.txt``; run
037 wrote them again with the same figures.

Hold at FF: SS and FF loaded against FF alone
---------------------------------------------

::

    make LEVEL=L corner-hold CORNER_HOLD_RESULTS=<run 035's build>/L/orfs/results/asap7/bfr/base

Each stage database (clock tree, global route, routed) was timed in three
sessions: SS and FF loaded together as the stages load them, FF alone and SS
alone, each with the level's flow constraints, wire estimates (routed: the
flow's own extraction) and the flow's crosstalk aim, then on plain tables. The
two-corner session gave the same slacks, within 0.01 ps, as the hold-margin
tables of run 035 at every level and stage, so it is the flow's session.

The routed design at FF, with the flow's crosstalk aim (report lines)::

    bfr       worst hold, SS and FF loaded: 10.38 ps at u_regs.window_start[8]$_SDFFE_PP0P_/D
              worst hold, FF alone: 10.38 ps at u_regs.window_start[8]$_SDFFE_PP0P_/D
              endpoints whose hold differs (SS and FF less FF alone): 12482, from -3.35 to +8.02 ps
              endpoints whose worst hold path passes through a listed instance: 467 with FF alone, 467 with SS and FF
              largest difference on those: +8.02 ps at u_angle_decode.second_high_3[20]$_DFF_P_/D (109.17 ps with SS and FF, 101.15 ps with FF alone, ...)
              worst hold of those with FF alone: 31.16 ps at u_fb_ingress.u_fifo.wr_gray[0]$_DFF_P_/D
              endpoints under the routed hold target of 0 ps with FF alone: 0
    bfr-fast  worst hold, SS and FF loaded: 4.40 ps at u_fb_ingress.u_fifo.g_entry[1].beat[9]$_DFF_P_/SI
              worst hold, FF alone: 5.69 ps at u_fb_ingress.u_fifo.g_entry[1].beat[9]$_DFF_P_/SI
              endpoints whose hold differs (SS and FF less FF alone): 14962, from -1.29 to +9.51 ps
              endpoints whose worst hold path passes through a listed instance: 465 with FF alone, 463 with SS and FF
              largest difference on those: +9.51 ps at u_transform.g_unit[0].u_unit.operand_difference_s2[0]$_DFF_P_/D (70.13 ps with SS and FF, 60.62 ps with FF alone, ...)
              worst hold of those with FF alone: 30.68 ps at u_fb_ingress.u_fifo.wr_gray[0]$_DFF_P_/D
              endpoints under the routed hold target of 0 ps with FF alone: 0
    bfr-tri   worst hold, SS and FF loaded: 10.38 ps at u_fb_ingress.u_fifo.rd_data[63]$_DFFE_PP_/SI
              worst hold, FF alone: 10.38 ps at u_fb_ingress.u_fifo.rd_data[63]$_DFFE_PP_/SI
              endpoints whose hold differs (SS and FF less FF alone): 12554, from -4.08 to +9.20 ps
              endpoints whose worst hold path passes through a listed instance: 462 with FF alone, 462 with SS and FF
              largest difference on those: +9.20 ps at u_transform.g_unit[1].u_unit.load_product_im_low_s4[7]$_DFF_P_/D (85.01 ps with SS and FF, 75.81 ps with FF alone, ...)
              worst hold of those with FF alone: 24.68 ps at u_fb_ingress.u_fifo.wr_gray[0]$_DFF_P_/D
              endpoints under the routed hold target of 0 ps with FF alone: 0

The listed instances are 885, 1,011 and 884 in the routed databases (997 at
``bfr-fast``'s clock tree and global route stages, before its routed leakage
recovery). The two-corner session reads the endpoints through them up to
8.0, 9.5 and 9.2 ps better than the FF libraries alone: 211, 201 and 192 of
them read better. The least FF-alone hold of such an endpoint at any stage
was 17.57 ps (``bfr-tri``, clock tree stage), against the repair's margin of
5 ps.

The hold-margin derivation, from the two kinds of session::

    bfr       route FF, SS and FF loaded:   worst loss 1.8 ps, 27 of 13895 lose, margin asked 5 ps
              route FF, one corner a session: worst loss 1.8 ps, 22 of 13890 lose, margin asked 5 ps
              derived margin: 5 ps with SS and FF loaded, 5 ps with one corner a session, unchanged
    bfr-fast  route FF, SS and FF loaded:   worst loss 1.2 ps, 43 of 14215 lose, margin asked 5 ps
              route FF, one corner a session: worst loss 1.9 ps, 42 of 14092 lose, margin asked 5 ps
              derived margin: 5 ps with SS and FF loaded, 5 ps with one corner a session, unchanged
    bfr-tri   route FF, SS and FF loaded:   worst loss 1.6 ps, 32 of 13841 lose, margin asked 5 ps
              route FF, one corner a session: worst loss 1.6 ps, 37 of 13598 lose, margin asked 5 ps
              derived margin: 5 ps with SS and FF loaded, 5 ps with one corner a session, unchanged

``make corner-hold`` passed at every level. The derived margin does not change
and no endpoint is under the routed target with FF alone, so the flow's hold
view is not optimistic where a repair decides, and the 5 ps margin stands.

Also seen: with both corners loaded the SS figures differ from the SS-alone
session at ``bfr-fast`` (up to 13.38 ps, global route stage) and ``bfr-tri``
(up to 16.71 ps, ``pc_axis_tuser`` outputs, routed), but not at ``bfr``
(0.00 ps). At ``bfr-tri``'s routed database the constraints' core_clk
reference pin for the port budgets was another register pin in each of the
three sessions (printed in three probe sessions of the place-and-route tool,
one of each kind; the probe is not committed). The ports kept at least 25.7 ps of hold and the scan enable's
endpoints at least 23.0 ps in every session at every stage. The other
differences were not traced endpoint by endpoint.

Power summaries
---------------

::

    make LEVEL=L commit-power-summary POWER_RUN='run 035' SIGNOFF_POWER_DIR=<run 035's build>/signoff/L \
      POWER_SUMMARY_DEF=<run 035's build>/L/final/bfr_top.def

built each level's summary from run 035's sign-off reports, after checking
that the DEF is the one that the run signed off, and committed it with its
manifest row (d4fcb4f). Figures (TT, mode ``func``, the workload; estimates):

.. list-table::
   :header-rows: 1

   * - Level
     - Power (SRAMs)
     - Current a rail
     - Straps a rail; least to most
     - Worst drop VDD / VSS
   * - ``bfr``
     - 58.79 mW (38.69)
     - 83.99 mA
     - 10; VDD 4.53 to 10.09, VSS 5.36 to 10.50 mA
     - 1.1766% (8.24 mV) / 1.2991% (9.09 mV)
   * - ``bfr-fast``
     - 62.52 mW (38.85)
     - 89.31 mA
     - 10; VDD 4.98 to 10.53, VSS 5.88 to 10.93 mA
     - 1.3571% (9.50 mV) / 1.3224% (9.26 mV)
   * - ``bfr-tri``
     - 59.03 mW (38.69)
     - 84.32 mA
     - 7; VDD 7.24 to 16.80, VSS 7.44 to 16.73 mA
     - 1.7984% (12.60 mV) / 1.4260% (9.98 mV)

The new own checks, from the committed tree of d4fcb4f on run 035's build::

    bfr       power-summary:     power summary: PASS, 40 lines equal, SHA-256 d1723e9a...
              power-summary-bad: line 33 (VSS strap 3) 9.82 committed, 9.81 built; power summary: FAIL, 1 lines differ (as it must)
              corner-hold-bad:   corner_hold: 0 files for the AO LVT library at FF in .../corner_hold_bad/libs
                                 corner_hold: no instance of XOR2x9_ASAP7_75t_R
                                 corner_hold: unread line 100 in .../tables/final_fast.tsv
    bfr-fast  power-summary:     power summary: PASS, 40 lines equal, SHA-256 26bf8c1a...
              power-summary-bad: power summary: FAIL, 1 lines differ (as it must)
    bfr-tri   power-summary:     power summary: PASS, 34 lines equal, SHA-256 4faf2217...
              power-summary-bad: power summary: FAIL, 1 lines differ (as it must)

Each of the seven targets ended with exit 0. In the bad copy the manifest's
SHA-256 no longer matches either, which the check reports as well.

Not done here: a whole ``make signoff`` with the new checks. Release 1.5.2's
run does that.
