033: release 1.5 from a clean checkout
======================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
c47d8ee (release 1.5), with an empty build folder, alone on the machine but
for CI: both syntheses, the three layouts, their views, the three sign-off
runs with the release bars and the project's own checks of each level were
rebuilt from the committed files (03:39 to 06:19).

The three final DEFs equal those of runs 031 and 032::

    1be76ea288a8c7ad...  bfr-fast
    22bf8611d300d1a7...  bfr
    fcfac0da1da5571a...  bfr-tri

Sign-off with the release bars::

    PASS  frozen       4 of 4 items passed, 112 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bfr: 31 passed; not applicable: antenna, levels, faults
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bfr-tri: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  frozen       4 of 4 items passed, 106 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bfr-fast: 31 passed; not applicable: antenna, levels, faults

The record check compares each level's figures with those that run 032
wrote to ``runs/signoff.csv``: every figure is listed and measured, and each
of the 16 is within its tolerance (2%; ``bench_segment_cycles`` 24,142,
recorded as 24,142, within 483). The three
sign-off runs finished between 05:00 and 05:06, with no check failed and
nothing open; the machine had memory to spare throughout (at most 19 of its
47 GB in use at the times it was read).

Own checks:

Every level gave OWN CHECKS OPEN, on its correlation row alone, which
``signoff/pending`` lists: ``bfr`` passed 29 own checks with ``correlation``
open, ``bfr-tri`` 19 with ``tri-correlation`` open, and ``bfr-fast`` 22 with
``fast-correlation`` open (59.4% of 4,639 nets, 500 of 500 slacks), among
them its abstract against ``bfr``'s footprint and pins and the moved-pin
fault, its digest check and the moved-cell fault, and the power analysis's
period check. The reports that the own checks write into ``runs/`` (stage
losses, crosstalk) equal run 032's but for the commit that they name.
The own checks took from 04:55 to 06:19, most of it the three netlist
workloads of the macro access checks (about 50 minutes side by side) and
then ``bfr``'s checks of the shared RTL.

CI (``.ci/run`` with an empty HOME, on a second fresh clone of c47d8ee,
beside this run's syntheses and layouts) passed in 927 s: the function run
(lock, design, bench, coverage and mutants: SIGNOFF PARTIAL with 5 passed,
as ``--only`` gives), the model's self-tests, and at each of the three
levels synthesis, placement with its checks, equivalence (EQUIVALENT at each)
and the early sign-off (SIGNOFF PARTIAL, 5 passed).
