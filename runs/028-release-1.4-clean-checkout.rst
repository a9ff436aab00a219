028: release 1.4 from a clean checkout
======================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
8b72b3b (release 1.4), with an empty build folder. Synthesis, both layouts,
their views and both sign-off runs were rebuilt from the committed files. The
first attempt, on commit 32bae6d, stopped at once: ``make signoff`` runs the
two levels side by side, the stock flow's make inherited the parallel jobs,
and in a clean build it found no rule for the floorplan's SDC, which comes
with its database. Commit 8b72b3b runs each level's own steps one at a time,
and the second attempt is this run (19:15 to 21:28).

Both final DEFs equal those of runs 026 and 027 (``22bf8611...`` and
``fcfac0da...``), and each passed its base-layer digest check. Sign-off with
the release bars::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bfr: 31 passed; not applicable: antenna, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bfr-tri: 30 passed; not applicable: frozen, antenna, levels, faults

Own checks: ``bfr-tri`` gave OWN CHECKS OPEN, on ``tri-correlation`` alone.
``bfr`` gave OWN CHECKS FAIL on ``spares-register-bad``, which stopped with
the same error as in run 027 (the spare list on an empty set of free
flip-flops), since the release commit precedes its fix in 3cb5803; every
other own check passed, and ``correlation`` stays open. The own checks took
most of the run: the two levels' netlist workload simulations for the macro
access check ran side by side for about 35 minutes.
