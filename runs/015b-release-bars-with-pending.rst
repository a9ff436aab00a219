015b: release bars with the open items in sign-off's pending list
==================================================================

The project's own open items moved from a list of their own into
``signoff/pending``, under keys without a colon (``correlation`` and, at the
time, ``check-views``). ``signoff run signoff/bfr.toml --release`` was then run
once more on release 1.0's build, with those rows present, at commit 3d8243d
(out folder ``release_a1``, 47 minutes on a machine shared with other runs).

::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  drc          3 of 3 items passed, 2474 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bfr: 30 passed; not applicable: frozen, antenna, levels, faults

The command judges only its own checks. Rows with other keys are the
project's, so the release bars pass with them present, and the verdict says
nothing of the project's own checks. ``make signoff`` judges those against the
same rows (``checks/own_verdict.py``), and the design stays not signed off
while ``correlation`` misses.
