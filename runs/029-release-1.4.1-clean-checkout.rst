029: release 1.4.1 from a clean checkout
========================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
973a9b4 (release 1.4.1: release 1.4 with the spare list's empty-set fix of
3cb5803 and the faster grade's locked limits), with an empty build folder.
Synthesis, both layouts, their views and both sign-off runs were rebuilt from
the committed files.

Both final DEFs equal those of runs 026 to 028 (``22bf8611...`` and
``fcfac0da...``), and each passed its base-layer digest check. Sign-off with
the release bars, as the run printed it::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS bfr: 31 passed; not applicable: antenna, levels, faults
    PASS  record       18 of 18 items passed
    SIGNOFF PASS bfr-tri: 30 passed; not applicable: frozen, antenna, levels, faults

Own checks
----------

``bfr-tri`` gave OWN CHECKS OPEN, on ``tri-correlation`` alone; its
base-layer digest check and the failing-input run of it (``base-digest-bad``)
passed.

``bfr`` passed every own check that both levels run, from the floorplan
check to ``spares-check``, ``macro-access-check`` and ``base-digest-check``,
with ``correlation`` open, as at release 1.4. The checks that only ``bfr``
runs (the four-state reset, unit equivalence, the report delay benches, the
slot mutants, the random start, ``store-single-bad``, ``pin-order-bad``,
``spares-register-bad``, ``base-digest-bad`` and ``macro-access-bad``) were
still running when the machine was replaced. The build folder and the run's
log went with it.

On the new machine, ``make signoff SIGNOFF_FLAGS=--release`` was started
again on the same clone of 973a9b4 with an empty build folder. Both levels'
final DEFs were again ``22bf8611...`` and ``fcfac0da...``. During its sign-off
runs it was stopped, since beside run 032 the machine ran out of memory (see
that record), so this second run gave no sign-off verdict. The ``bfr``-only
own checks were then run on its ``bfr`` build alone::

    make LEVEL=bfr own-verdict OWN_CHECKS="four-state unit-equiv report-delay report-delay-late
      report-delay-slot-late slot-mutants random-start store-single-bad pin-order-bad
      spares-register-bad base-digest-bad macro-access-bad"

All 12 passed, ``spares-register-bad`` among them, which fails by its rule
(0 of 4 free flip-flops needed) where release 1.4's crashed. The verdict
line of that call reads OWN CHECKS FAIL only because ``correlation``, an
open item, was not in the list it ran (``correlation: listed as open but not
run``). So at release 1.4.1 every own check was seen to pass but
``correlation`` and ``tri-correlation``, the checks common to both levels in
the first run and the ``bfr``-only ones in this call.

The crosstalk reports that the run wrote equal release 1.4's but for the
commit named in them (func at SS: setup +50.2 ps plain, +28.4 ps with
crosstalk; hold +33.8 / +32.9 ps).

Stage losses
------------

Release 1.4's records gave no stage losses. The own checks of this run
(``make margins-all``) gave them against release 1.4's margins, in ps, the
worst loss of the 500 worst endpoints from one stage to the next (synthesis
with its wire-load estimate, placement, clock tree, global route, the final
extracted design)::

    level     synth->place  place->tree  tree->global route  global route->final
    bfr            3.3          22.6            14.3                12.8
    bfr-tri      -18.3          41.6            11.7                11.3
    margin        55            60              35                  25

Every loss is within its margin at both levels.
