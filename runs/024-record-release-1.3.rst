024: release 1.3 recorded, SIGNOFF PASS at both levels
======================================================

``make signoff SIGNOFF_FLAGS=--record`` on the working tree of commits 85e2783 to 429d6b1 (documents and the views' equivalence rule landed during the run, before ECO 2's part) with release 1.2's
and ECO 2's layouts already built (release 1.2 of run 020, ECO 2 of run 023).
It ran release 1.2's whole sign-off and own checks, then the base-layer
digest check, ECO 2's sources, synthesis, layout, views and layer report,
ECO 2's whole sign-off and own checks, and wrote both levels' figures to
``runs/signoff.csv``. It took 71 minutes and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS bfr: 30 passed; not applicable: antenna, levels, faults, record
   OWN CHECKS OPEN
   SIGNOFF PASS bfr-eco2: 30 passed; not applicable: antenna, levels, faults, record
   OWN CHECKS PASS

Release 1.2's own checks all passed but ``correlation``, the listed open
item. ECO 2's twelve own checks passed: base-layer digest, floorplan, scan
chains, scan shift, four-state, utilization, SLVT share, views (the netlist
proved equal to the patched RTL), crosstalk in both modes, hold buffers,
standby leakage and spares. ``eco2-report-delay`` and ``eco2-mutants`` joined
the own checks after this run; run by hand on the same build, the first
passed in both phases and the second caught 10 of 10 mutants. The
demonstrations ``eco2-report-delay-late``, ``eco2-faults`` and
``base-digest-bad`` each failed their check as they must.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``bfr``)
     - ECO 2 (``bfr-eco2``)
   * - Setup at SS / hold at FF
     - +51.9 / +8.5 ps
     - +51.4 / +8.5 ps
   * - Power at TT on the workload
     - 58.868 mW
     - 58.875 mW
   * - Static IR drop
     - 1.3196%
     - 1.3196%
   * - Cells added, removed, resized, moved / nets routed again
     - against release 1.1's pins only
     - 0, 0, 0, 0 / 65
   * - Lines, branches, mutants (all, control)
     - 99.8%, 99.6%, 100%, 100%
     - 99.8%, 99.6%, 100%, 100%
   * - RTL simulation of the bench runs
     - 31.3 s
     - 41.3 s

The ECO's bench runs take 41.3 s in sign-off's count, over the 40 s
guidance, because ``report_irq`` carries the stored-slot section.
