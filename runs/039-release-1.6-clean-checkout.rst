039: release 1.6 from a clean checkout
======================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
852a076 (release 1.6) with an empty build folder (02:08 to 05:35). CI ran
beside it on another clone of the same commit, and for part of the time the
own checks of run 038 and the trials of run 040 shared the machine. The three
final DEFs equal run 038's::

    b58444e75338e69f...  bfr       (02:18)
    1ccf553b4b1d1963...  bfr-fast  (02:26)
    5643ac503f644f27...  bfr-tri   (02:20)

Sign-off
--------

Sign-off with the release bars, from each level's log::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 126 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bfr: 31 passed; not applicable: antenna, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 153 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bfr-fast: 31 passed; not applicable: antenna, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bfr-tri: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals run 038's (power 58.805, 62.378 and 58.74 mW; setup
+82.4, +59.4 and +65.8 ps; hold +11.4, +9.1 and +10.3 ps) but the bench's RTL
simulation time, 32.6, 37.4 and 35.8 s. The route counts equal run 038's (no
overflow or router violation left).

Own checks
----------

``bfr`` ended OWN CHECKS OPEN on ``correlation-capacitance`` alone (35 of
36 passed) and ``bfr-tri`` on ``tri-correlation-capacitance`` alone (24 of
25), each with run 038's figures.

``bfr-fast``'s own checks did not finish in the run. At 04:37, while stopping
the sign-off trial of run 040 by the pattern of its command line, the process
of this run's ``bfr-fast`` level, whose command line held the same words, was
stopped too, during its 20th own check (``macro-access-check``). The 19 that
had run passed but ``fast-correlation-capacitance`` (open) and
``fast-standby-leakage``, which failed at 0.5046 mW as in run 038. The eight
short checks after ``macro-access-check`` (``base-digest-check``,
``power-summary``, ``power-summary-bad``, ``pin-order-bad``,
``base-digest-bad``, ``abstract-footprint``, ``abstract-footprint-bad``,
``power-period-bad``) were then run one by one on the run's build in its clone
and passed. ``macro-access-check`` was started again there, and did not end
before this record; it passed on the same final DEF in run 038's own checks.
The run's exit status is 2, from the ``bfr-fast`` level.

CI (``.ci/run`` with an empty HOME on a clean clone of 852a076) passed in
1,215 s.
