037: release 1.5.2 from a clean checkout
========================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
a536bf5 (release 1.5.2) with an empty build folder, alone on the machine but
for CI: both syntheses, the three layouts, their views, the three sign-off
runs with the release bars and the project's own checks of each level, among
them ``corner-hold``, ``power-summary`` and ``power-summary-bad`` at every
level and ``corner-hold-bad`` at ``bfr`` for the first time in a whole run
(12:20 to 14:45). The three final DEFs equal release 1.5's (runs 032, 033 and
035)::

    22bf8611d300d1a7...  bfr       (12:29)
    1be76ea288a8c7ad...  bfr-fast  (12:35)
    fcfac0da1da5571a...  bfr-tri   (12:30)

The clone stayed at a536bf5 throughout. The commits made meanwhile in the
main checkout (00d7dd2, f49057c) move a log excerpt into the tools' notes,
which the build does not read.

Sign-off
--------

Sign-off with the release bars, from each level's log::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 143 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bfr: 31 passed; not applicable: antenna, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bfr-tri: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 118 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bfr-fast: 31 passed; not applicable: antenna, levels, faults

Every figure of the three sign-off reports equals run 035's but the bench's
RTL simulation time, which moves with the machine's load: 33.42, 28.54 and
31.51 s at ``bfr``, ``bfr-fast`` and ``bfr-tri`` (32.13, 31.28 and 29.69 s in
run 035). The check verdicts and the inputs equal run 035's but the GDS files,
whose bytes differ from run to run as before. Among the figures: setup
+52.8, +53.2 and +72.2 ps, hold +12.4, +11.6 and +11.1 ps, power 58.79, 62.52
and 59.03 mW, no DRC beyond the stock classes (34,509, 33,709 and 27,766 stock
markers). The sign-off runs ended at 13:36 (``bfr`` and ``bfr-tri``) and 13:43
(``bfr-fast``). At most 30 of the machine's 47 GB were in use at the minutes
it was read.

The power and ir items that the power summaries read::

    bfr       58.79 mW on the run test=workload, mode func, corner TT
              1.1766 % (at most 3), 8.24 mV at clkbuf_leaf_284_core_clk (186.948, 14.85)
              1.2991 % (at most 3), 9.09 mV at clkbuf_leaf_284_core_clk (186.948, 14.58)
    bfr-fast  62.52 mW on the run test=workload, mode func, corner TT
              1.3571 % (at most 3), 9.5 mV at clkbuf_1_0_0_core_clk (100.548, 55.89)
              1.3224 % (at most 3), 9.26 mV at clkbuf_1_0_0_core_clk (100.548, 56.16)
    bfr-tri   59.03 mW on the run test=workload, mode func, corner TT
              1.7984 % (at most 3), 12.6 mV at u_transform.u_corner_turn.g_bank[4].u_bank.u_macro (81.206, 144.72)
              1.426 % (at most 3), 9.98 mV at u_transform.u_corner_turn.g_bank[5].u_bank.u_macro (81.206, 120.576)

Own checks
----------

Each level's own checks ended OPEN on the correlation row alone, which
``signoff/pending`` lists (60.5%, 59.4% and 61.8% against 95%; the slack part
met). Every other check passed: 34 of 35 at ``bfr``, 26 of 27 at
``bfr-fast`` and 23 of 24 at ``bfr-tri``. The logs of the checks that ran in
run 035 differ from run 035's only in times, dates, line numbers, the commit's
dirty mark and one progress line of the equivalence checker.

The new checks::

    bfr       power-summary:     power summary: PASS, 40 lines equal, SHA-256 d1723e9a1d8a551e...
              power-summary-bad: power summary: FAIL, 1 lines differ (as it must)
              corner-hold:       corner_hold: PASS
              corner-hold-bad:   corner_hold: 0 files for the AO LVT library at FF in build/bfr/corner_hold_bad/libs
                                 corner_hold: no instance of XOR2x9_ASAP7_75t_R
                                 corner_hold: unread line 100 in build/bfr/corner_hold_bad/tables/final_fast.tsv
    bfr-fast  power-summary:     power summary: PASS, 40 lines equal, SHA-256 26bf8c1a8349eb8b...
              power-summary-bad: power summary: FAIL, 1 lines differ (as it must)
              corner-hold:       corner_hold: PASS
    bfr-tri   power-summary:     power summary: PASS, 34 lines equal, SHA-256 4faf22171100f0b3...
              power-summary-bad: power summary: FAIL, 1 lines differ (as it must)
              corner-hold:       corner_hold: PASS

The power summaries that the run built equal the committed ones byte for byte
(those of run 036, from run 035's reports). The corner-hold reports
(``runs/corner_hold.txt`` and the levels' copies, written by this run) give
every figure of run 036 again; only the folders and the commit line differ.
The reports of the own checks name the commit as ``a536bf5-dirty``, because
the checks write their reports into the clone's ``runs/`` folder as they go.

Route counts
------------

``make route-counts`` in the clone after the run gave run 035's counts at
every level: overflow 0 after the extra passes (10, 14 and 13 tracks before
them at ``bfr``, ``bfr-fast`` and ``bfr-tri``), 0 detailed-route violations,
and no wire changed by the last repair (``runs/route_counts.txt`` and the
levels' copies; log lines in the tools' notes).

Power summaries
---------------

The three summaries that this run built and that are committed beside each
level's views, as written.

``bfr`` (``views/bfr_top_power.txt``)::

    Power and static IR drop of bfr_top, level bfr
    Written by flow/views/power_summary.py (make power-summary) from the level's own sign-off run: its power and
    ir checks, which passed, on the final DEF of SHA-256 22bf8611d300d1a75843ea65fb1466c29667b2d09cfa8de48553f43fcd7061dd.

    Corner TT, mode func, activity of the bench run test=workload simulated on the final netlist
    (179685 ns). SRAM power is their Liberty power and the specification's 2.5 mW a 128x64
    and 4 mW a 256x64 bank, and their Liberty views are typical only, so every figure here is an estimate.
    Each rail is fed at its M9 pin shapes (the straps), and a strap's current is that of the M8 to M9 vias
    under it. The drop is static, with ideal supplies at the straps.

    power                   58.79 mW
      macros                38.69 mW
      clock                  4.28 mW
      leakage                1.60 mW

    rail  supply (V)  current (mA)  straps  least (mA)  most (mA)  worst static drop
    VDD         0.70         83.99      10        4.53      10.09  1.1766 %, 8.24 mV at clkbuf_leaf_284_core_clk (186.948, 14.85)
    VSS         0.00         83.99      10        5.36      10.50  1.2991 %, 9.09 mV at clkbuf_leaf_284_core_clk (186.948, 14.58)

    strap  rail  x from (um)  x to (um)  current (mA)
        1  VDD        15.360     16.960          6.00
        2  VDD        36.960     38.560          8.66
        3  VDD        58.560     60.160          9.61
        4  VDD        80.160     81.760          9.66
        5  VDD       101.760    103.360         10.09
        6  VDD       123.360    124.960          8.34
        7  VDD       144.960    146.560          9.05
        8  VDD       166.560    168.160          9.24
        9  VDD       188.160    189.760          8.81
       10  VDD       209.760    211.360          4.53
        1  VSS        12.160     13.760          5.36
        2  VSS        33.760     35.360          7.85
        3  VSS        55.360     56.960          9.81
        4  VSS        76.960     78.560          9.25
        5  VSS        98.560    100.160         10.50
        6  VSS       120.160    121.760          8.27
        7  VSS       141.760    143.360          9.01
        8  VSS       163.360    164.960          9.36
        9  VSS       184.960    186.560          9.05
       10  VSS       206.560    208.160          5.53

``bfr-fast`` (``views/bfr-fast/bfr_top_power.txt``)::

    Power and static IR drop of bfr_top, level bfr-fast
    Written by flow/views/power_summary.py (make power-summary) from the level's own sign-off run: its power and
    ir checks, which passed, on the final DEF of SHA-256 1be76ea288a8c7ad3a0c95b075f7a53aa4639085051f60e6d0365f8d1aac83a7.

    Corner TT, mode func, activity of the bench run test=workload simulated on the final netlist
    (157229 ns). SRAM power is their Liberty power and the specification's 2.5 mW a 128x64
    and 4 mW a 256x64 bank, and their Liberty views are typical only, so every figure here is an estimate.
    Each rail is fed at its M9 pin shapes (the straps), and a strap's current is that of the M8 to M9 vias
    under it. The drop is static, with ideal supplies at the straps.

    power                   62.52 mW
      macros                38.85 mW
      clock                  5.19 mW
      leakage                1.63 mW

    rail  supply (V)  current (mA)  straps  least (mA)  most (mA)  worst static drop
    VDD         0.70         89.31      10        4.98      10.53  1.3571 %, 9.50 mV at clkbuf_1_0_0_core_clk (100.548, 55.89)
    VSS         0.00         89.31      10        5.88      10.93  1.3224 %, 9.26 mV at clkbuf_1_0_0_core_clk (100.548, 56.16)

    strap  rail  x from (um)  x to (um)  current (mA)
        1  VDD        15.360     16.960          6.57
        2  VDD        36.960     38.560          9.08
        3  VDD        58.560     60.160         10.03
        4  VDD        80.160     81.760         10.03
        5  VDD       101.760    103.360         10.53
        6  VDD       123.360    124.960          8.77
        7  VDD       144.960    146.560          9.52
        8  VDD       166.560    168.160         10.04
        9  VDD       188.160    189.760          9.75
       10  VDD       209.760    211.360          4.98
        1  VSS        12.160     13.760          5.88
        2  VSS        33.760     35.360          8.25
        3  VSS        55.360     56.960         10.25
        4  VSS        76.960     78.560          9.62
        5  VSS        98.560    100.160         10.93
        6  VSS       120.160    121.760          8.72
        7  VSS       141.760    143.360          9.45
        8  VSS       163.360    164.960         10.11
        9  VSS       184.960    186.560         10.01
       10  VSS       206.560    208.160          6.10

``bfr-tri`` (``views/bfr-tri/bfr_top_power.txt``)::

    Power and static IR drop of bfr_top, level bfr-tri
    Written by flow/views/power_summary.py (make power-summary) from the level's own sign-off run: its power and
    ir checks, which passed, on the final DEF of SHA-256 fcfac0da1da5571af5204be434c296dd54104b76c93dfdb81439b6f014055a92.

    Corner TT, mode func, activity of the bench run test=workload simulated on the final netlist
    (179685 ns). SRAM power is their Liberty power and the specification's 2.5 mW a 128x64
    and 4 mW a 256x64 bank, and their Liberty views are typical only, so every figure here is an estimate.
    Each rail is fed at its M9 pin shapes (the straps), and a strap's current is that of the M8 to M9 vias
    under it. The drop is static, with ideal supplies at the straps.

    power                   59.03 mW
      macros                38.69 mW
      clock                  4.40 mW
      leakage                1.60 mW

    rail  supply (V)  current (mA)  straps  least (mA)  most (mA)  worst static drop
    VDD         0.70         84.32       7        7.24      16.80  1.7984 %, 12.60 mV at u_transform.u_corner_turn.g_bank[4].u_bank.u_macro (81.206, 144.72)
    VSS         0.00         84.32       7        7.44      16.73  1.4260 %, 9.98 mV at u_transform.u_corner_turn.g_bank[5].u_bank.u_macro (81.206, 120.576)

    strap  rail  x from (um)  x to (um)  current (mA)
        1  VDD        15.360     16.960          8.63
        2  VDD        36.960     38.560         13.10
        3  VDD        58.560     60.160         16.80
        4  VDD        80.160     81.760         15.72
        5  VDD       101.760    103.360         13.34
        6  VDD       123.360    124.960          9.49
        7  VDD       144.960    146.560          7.24
        1  VSS        12.160     13.760          7.44
        2  VSS        33.760     35.360         11.92
        3  VSS        55.360     56.960         16.73
        4  VSS        76.960     78.560         15.88
        5  VSS        98.560    100.160         13.85
        6  VSS       120.160    121.760         10.17
        7  VSS       141.760    143.360          8.33

CI
--

``.ci/run`` on a fresh clone of a536bf5 with an empty HOME, beside this run,
passed in 1,026 s.
