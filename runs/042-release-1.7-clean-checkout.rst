042: release 1.7 from a clean checkout
======================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of f1cd635
(release 1.7) with an empty build folder, from 07:55 to 10:54 (2 h 59 min,
exit 0). CI ran beside it on a clean clone of e08b0af at a lower priority
from 08:08 to 08:39 and passed.

It rebuilt the three final DEFs of record::

    b58444e75338e69f...  bfr       (run 038)
    c89d31651058003d...  bfr-fast  (run 041)
    5643ac503f644f27...  bfr-tri   (run 038)

and gave SIGNOFF PASS at every level::

    SIGNOFF PASS bfr: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS bfr-fast: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS bfr-tri: 30 passed; not applicable: frozen, antenna, levels, faults

Lock 3 of 3, rebuilt 4 of 4 and record 18 of 18 passed at each level. Setup
and hold are +82.4 / +11.4, +58.9 / +9.1 and +65.8 / +10.3 ps, and power at
TT 58.81, 62.35 and 58.74 mW, the figures of runs 038 and 041. The DRC deck
gave 33,345, 33,025 and 28,401 markers, all of the stock classes. The bench
check's runs took 45.6, 41.2 and 46.7 s, over the 40 s that sign-off notes as
slowing its gate-level and mutant checks, with three levels and CI sharing the
machine.

Every own check of every level ran to its end. Each level ended OPEN on its
capacitance share alone::

    bfr: OWN CHECKS OPEN         (35 of 36 passed)
    bfr-fast: OWN CHECKS OPEN    (27 of 28 passed)
    bfr-tri: OWN CHECKS OPEN     (24 of 25 passed)

``bfr-fast``'s standby leakage at SS is 0.4871 mW against 0.50 mW, and
``bfr`` and ``bfr-tri`` have 0.3136 and 0.3138 mW against 0.33 mW. The
reports that the own checks write to ``runs/`` differ from the committed ones
of runs 038 and 041 only in the commit that they name, so they are not
committed again. The route counts of ``bfr-fast`` are those of run 041 (17
tracks before the extra passes, 0 overflow, 0 violations).
