025: release 1.3 rebuilt from a clean checkout with the release bars
====================================================================

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of 9b1c87f with an
empty build folder rebuilt release 1.2 from synthesis to GDS, checked it
against the base-layer digest, built ECO 2 on it and signed off both levels.
It took 81 minutes (10:43 to 12:04) and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS bfr: 31 passed; not applicable: antenna, levels, faults
   OWN CHECKS OPEN
   SIGNOFF PASS bfr-eco2: 31 passed; not applicable: antenna, levels, faults
   OWN CHECKS PASS

The record check passed at both levels (18 of 18 figures within 2% of run
024). Release 1.2's own checks passed but the listed correlation, and ECO 2's
fourteen own checks passed, its report delay bench and own mutants among
them. Release 1.2's final DEF (0431c358...) and ECO 2's (121e2cfb...) are the
same byte for byte as in runs 020 and 023.
