022: release 1.2 from a clean checkout, with the release bars
==============================================================

A fresh clone of commit 80bbef6 (release 1.2), with an empty build folder,
was built from synthesis to GDS and judged by ``make signoff
SIGNOFF_FLAGS=--release``. CI (``.ci/run`` with an empty HOME) ran on a
second clone of the same commit beside it and passed in 707 s.

::

    SIGNOFF PASS bfr: 31 passed; not applicable: antenna, levels, faults
    OWN CHECKS OPEN

The record check passed (18 of 18 figures within 2% of run 021), and the
goal of at most 64 mW held (58.87 mW). The own checks stand open only on
``correlation``, whose row is in ``signoff/pending``; the other 16 passed,
``unit-equiv`` among them.

The final DEF rebuilt here is the same, byte for byte, as that of runs 020
and 021 (SHA-256
0431c3586f22cdb31b81c0a78f2433d4768bea97e4b3fdff1db7963cf58bca8b), at the
pinned thread counts on this machine. The whole run took 54 minutes, 37 of
them for synthesis, layout, views and sign-off, on a machine shared with CI.
