032: release 1.5's record run
=============================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 62e9c5e from an empty
build folder, on a machine that had replaced the one of run 031: both
syntheses, the three layouts side by side (``bfr`` on 8 threads, ``bfr-tri``
on 6, ``bfr-fast`` on 5), their views, the three sign-off runs (four jobs
each) and the project's own checks of each level. Commits 5941ea3 and fe08127,
made during the run, change documents only, so the reports written after them
name those commits. The three final DEFs equal those of runs 031 and 028::

    1be76ea288a8c7ad3a0c95b075f7a53aa4639085051f60e6d0365f8d1aac83a7  build/bfr-fast/final/bfr_top.def
    fcfac0da1da5571a... (as run 028)                                  build/bfr-tri/final/bfr_top.def
    22bf8611d300d1a7... (as run 028)                                  build/bfr/final/bfr_top.def

and each level passed the check against its committed base-layer digest.

The machine ran out of memory
-----------------------------

For the first hour, a second ``make signoff`` ran beside this one (release
1.4.1's own checks, see run 029 and below). Five sign-off runs side by side
took the machine's 47 GB, which has no swap, and two checks of this run
failed on it, not on the design::

    ERROR routing      5 of 6 items passed, 1727 s
            error rules: openroad exited with -9: ... see .../bfr-fast/routing/tile17.log
    SIGNOFF FAIL bfr-fast (not signed off): 29 passed; failed: routing; ...

    FAIL  gatesim      12 of 24 items passed, 5779 s
            fail synth/test=workload: fails from seed2: no verdict after 20 minutes
    SIGNOFF FAIL bfr-tri (not signed off): 28 passed; failed: gatesim; ...

The kernel's log names the killed process (``Out of memory: Killed process
31984 (openroad.bin) ... anon-rss:7030660kB``), and the gate-level workload
that timed out passes in 4 to 5 minutes on a machine that is not short of
memory. The second ``make signoff`` was stopped at once. ``bfr`` gave SIGNOFF
PASS in the same run. The sign-off of ``bfr-fast`` and ``bfr-tri`` was then
run again on the same build, as the make rule runs it, each alone with its
own sign-off configuration::

    signoff run signoff/bfr_fast.toml -j 4 --out build/signoff/bfr-fast --record
    signoff run signoff/bfr_tri.toml -j 4 --out build/signoff/bfr-tri --record

Both gave SIGNOFF PASS, with every check of the first attempt that had
passed passing again, among them the routing check of ``bfr-fast`` (6 of
6) and the gate-level runs of ``bfr-tri`` (24 of 24).

Times: the syntheses took a minute (00:22 to 00:23), the layouts 8 and 15
minutes (final DEFs at 00:31 and 00:38), the first sign-off runs until
02:12 to 02:18, the own checks from 02:08 to 03:29, and the second sign-off
runs of ``bfr-fast`` and ``bfr-tri`` from 02:24 to 03:32 and 03:34, beside
the own checks.

Sign-off
--------

::

    bfr (in the run):
    PASS  frozen       4 of 4 items passed, 122 s
    PASS  slack        36 of 36 items passed, 2523 s
    PASS  gatesim      24 of 24 items passed, 6030 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS bfr: 30 passed; not applicable: antenna, levels, faults, record

    bfr-fast (run again alone):
    PASS  frozen       4 of 4 items passed, 126 s
    PASS  routing      6 of 6 items passed, 835 s
    PASS  bench        16 of 16 items passed, 1554 s
    PASS  power        4 of 4 items passed, 1708 s
    PASS  gatesim      24 of 24 items passed, 4208 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... power_mw=62.516 period_ns=0.78125 setup_slack_ns=0.05322 hold_slack_ns=0.011597 ...
    SIGNOFF PASS bfr-fast: 30 passed; not applicable: antenna, levels, faults, record

    bfr-tri (run again alone):
    PASS  gatesim      24 of 24 items passed, 4048 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS bfr-tri: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures are in ``runs/signoff.csv``; ``bfr``'s and ``bfr-tri``'s equal
run 027's.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off and own checks)
     - ``bfr-fast``
     - ``bfr``
     - ``bfr-tri``
   * - clocks: core_clk period of the mode and as the bench runs applied it
     - 0.78125 ns, 0.7812 ns
     - 0.892857 ns, 0.8929 ns
     - 0.892857 ns, 0.8929 ns
   * - die, utilization
     - 216.00 x 143.64 um (``frozen`` passes), 53.65%
     - 216.00 x 143.64 um, 53.07%
     - 159.30 x 159.30 um, 65.73%
   * - abstract against ``bfr``'s
     - footprint, 283 pins and their 315 port rectangles equal; the copy with
       ``pc_axis_tready`` moved fails on that pin
     - (the reference)
     - not compared
   * - worst setup, worst hold (all modes and corners)
     - +53.2 ps, +11.6 ps
     - +52.8 ps, +12.4 ps
     - +72.2 ps, +11.1 ps
   * - crosstalk, setup SS / hold FF, func and shift
     - +18.5 / +6.9 ps, +303.6 / +5.7 ps
     - +28.4 / +10.4 ps, +401.1 / +10.4 ps
     - +35.8 / +10.9 ps, +402.7 / +9.9 ps
   * - crosstalk at TT, func (setup / hold)
     - +139.2 / +18.1 ps
     - +176.4 / +19.8 ps
     - +194.9 / +18.0 ps
   * - power at TT on the workload (macros)
     - 62.516 mW (38.855), workload 157,229 ns
     - 58.795 mW (38.691)
     - 59.027 mW (38.691)
   * - static IR drop, VDD / VSS
     - 1.357% / 1.322%
     - 1.30%, worst rail
     - 1.80%, worst rail
   * - standby leakage at SS
     - 0.4405 mW (limit 0.50)
     - 0.3160 mW (limit 0.33)
     - 0.3235 mW (limit 0.33)
   * - hold buffers, SLVT share
     - 1,094, 10.7%
     - 1,179, 6.8%
     - 1,240, 6.9%
   * - least macro clock lead at FF
     - 55.5 ps
     - 40.9 ps
     - 34.6 ps
   * - spare cells
     - 1.05% (593, 61 flip-flops), farthest site 18.5 um, 10 and 10 free
       flip-flops by the register block's reg_clk and core_clk leaf pins
     - 1.07%, 18.4 um, 10 and 11
     - 0.95%, 15.8 um
   * - correlation: capacitance within 10%, worst 500 slacks within 30 ps
     - 59.4% of 4,639 nets (open), 500 of 500
     - 60.5% of 4,658 nets (open), 500 of 500
     - 61.8% of 4,994 nets (open), 500 of 500
   * - cycles per segment on the workload
     - 24,142 at two units
     - 24,142
     - 24,142
   * - corner-turn bank access cycles per core cycle, RTL and netlist
     - 0.03562 and 0.03566, 0 of 12 macros differ
     - 0.04071 and 0.04075, 0 of 12
     - 0.04071 and 0.04075, 0 of 12

At 781.25 ps the workload has the same MAC clock and the same reports, so
its reads fall into more core cycles than at 892.857 ps, and the accesses per
core cycle are lower; the check compares the RTL with the netlist of the same
level.

Stage losses
------------

Worst loss of the 500 worst endpoints from one stage to the next (``make
margins-all``; ``runs/bfr-fast/stage_margins.txt``,
``runs/stage_margins.txt`` and ``runs/bfr-tri/stage_margins.txt``)::

    level     synth->place  place->tree  tree->global route  global route->final  margins
    bfr-fast     -22.6          0.2            22.5                18.7           5/15/35/25
    bfr            3.3         22.6            14.3                12.8           55/60/35/25
    bfr-tri      -18.3         41.6            11.7                11.3           55/60/35/25

Every loss is within its level's margin.

Own checks
----------

Every level gave OWN CHECKS OPEN, on its correlation row alone
(``correlation``, ``tri-correlation``, ``fast-correlation``, all in
``signoff/pending``); every other own check passed. ``bfr-fast`` ran 23 of
them: the checks of every level, with the faster grade's abstract against
``bfr``'s footprint and pins (``abstract-footprint``; the copy with
``pc_axis_tready`` moved fails on that pin), its base-layer digest and the
digest's moved-cell fault, and the power analysis's period check, which
stops on ``bfr``'s 892.87 ps workload against the level's 781.25 ps
(``power-period-bad``). ``bfr`` also ran the checks of the shared RTL (the
four-state reset, the unit proofs, the report delay benches and their two
late faults, the ten slot mutants, the random starts, the pending event
fault), the moved-pin and moved-cell faults, the spare list's failing input
(which fails by its rule, 0 of 4 free flip-flops needed at both clocks, at
this commit) and the macro access check's double-read fault. Most of the own
checks' time went to the netlist workloads of the macro access checks, three
levels side by side.
