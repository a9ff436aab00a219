018: release 1.1 from a clean checkout, with the release bars
==============================================================

A fresh clone of commit 26cf622 (release 1.1), with an empty build folder,
was built and judged by ``make signoff SIGNOFF_FLAGS=--release``. CI
(``.ci/run`` with an empty HOME) ran on a second clone of the same commit
beside it and passed in 1,086 s.

::

    SIGNOFF PASS bfr: 30 passed; not applicable: frozen, antenna, levels, faults
    OWN CHECKS OPEN
    SIGNOFF PASS bfr-eco1: 31 passed; not applicable: antenna, levels, faults
    OWN CHECKS PASS

The record check passed at both levels (18 of 18 and 19 of 19 figures within
2% of run 017). Release 1.0's own checks stand open only on ``correlation``,
whose row is in ``signoff/pending``.

The release 1.0 final DEF rebuilt here is the same, byte for byte, as before
the ECO work on the same machine at the pinned thread counts (SHA-256
2e842b61c104d2f3ebdc32ece6012f92d86ac38bd602abf927b073ed190301f4). The ECO's
final DEF is the same as that of run 017 (SHA-256
5fd8b336feb0d03425020986fbeaa01a2c6ff807e27eed6019ce13ddcfae5b20).
