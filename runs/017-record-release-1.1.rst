017: make signoff with --record, release 1.0 and ECO 1
======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in the working build from commit
a841780 on (the ECO's thread count was pinned and its views committed while
the release 1.0 part ran, in commit 277d632). It rebuilt what had changed,
ran the whole sign-off of release 1.0, its own checks, then ECO 1 with its
views, its sign-off and its own checks. It took about 85 minutes on a machine
shared with other runs.

Release 1.0::

    SIGNOFF PASS bfr: 29 passed; not applicable: frozen, antenna, levels, faults, record
    OWN CHECKS OPEN

ECO 1::

    PASS  frozen       7 of 7 items passed, 322 s
    PASS  equiv        6 of 6 items passed, 337 s
    PASS  gatesim      24 of 24 items passed, 1537 s
    SIGNOFF PASS bfr-eco1: 30 passed; not applicable: antenna, levels, faults, record

The record check is not applicable in a run that records: it wrote 16
figures of each level to ``runs/signoff.csv``. Those of release 1.0 are
unchanged from run 014, and those of the ECO are new.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - setup, func at SS / shift at SS
     - +69.7 / +545.0 ps
     - +69.7 / +545.0 ps
   * - hold at SS / FF
     - +31.2 / +10.5 ps
     - +31.2 / +10.5 ps
   * - synthesized cells (sign-off's count of files.synth)
     - 48,146
     - 47,638 (the patched RTL)
   * - standard-cell area
     - 9,444.5 um2
     - 9,448.6 um2
   * - cells added, moved, removed, resized; nets routed again
     - not applicable
     - 36, 0, 0, 0; 78
   * - power at TT, worst static drop
     - 94.85 mW, 2.40%
     - 94.85 mW, 2.40%
   * - bench runs, coverage of lines and branches
     - 11 of 11, 99.8% and 99.6%
     - 12 of 12, 99.8% and 99.6%
   * - mutants caught
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The project's own checks of release 1.0 passed except ``correlation``, whose
row stands in ``signoff/pending`` (55.3% of nets within 10%, unchanged). The
reporting scripts now time inputs on one net one at a time, which moved the
correlation report's slack figures by at most 0.6 ps. The views of release
1.0, rebuilt with the corrected timing models, passed ``check-views``.

The project's own checks of the ECO design all passed: floorplan, scan
stitch, the scan shift through every chain (chain 2 at 1,713 flip-flops
returns the complement, as stitched), the four-state run with the new ID,
utilization, the SLVT share (12.8%) and the views, whose timing models agree
with the ECO block within 2 ps at SS, TT and FF and whose netlist is proved
equal to the patched RTL::

    OWN CHECKS PASS

Not checked: the bench's runs took 46 s in sign-off's count, over the 40 s
that keeps the gate-level runs and mutants quick, which is a note and not a
failure (release 1.0's took 42 s). Crosstalk was not timed on the ECO design.
