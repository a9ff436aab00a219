021: make signoff with --record, release 1.2
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in the working build from commit
f388414 on (documents and the bad-netlist generator were committed while it
ran, up to 8560cbb; none of them is an input of the layout or of sign-off).
Synthesis ran again for the RTL assertions and gave the same netlist, so the
layout of run 020 (final DEF SHA-256 0431c358...) was judged as it stood. The
whole run, sign-off and every own check, took 42 minutes on a machine shared
with other runs::

    SIGNOFF PASS bfr: 30 passed; not applicable: antenna, levels, faults, record
    OWN CHECKS OPEN

The record check is not applicable in a run that records: it wrote the 16
figures of release 1.2 to ``runs/signoff.csv`` in place of release 1.0's
(commit 80bbef6). The rows of ECO 1 stay as run 017 wrote them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 017)
     - Release 1.2
   * - power at TT on the workload (goal at most 64 mW)
     - 94.85 mW
     - 58.87 mW
   * - setup at SS, hold
     - +69.7 ps, +10.5 ps
     - +51.9 ps, +8.5 ps
   * - synthesized cells, cell area
     - 47,650, 9,449 um2
     - 48,198, 9,274 um2
   * - wire length
     - 320,601 um (release 1.0)
     - 328,677 um
   * - timed endpoints
     - 55,028 (release 1.0)
     - 55,136

``frozen`` passed with ports, pins, pin order and outline kept against
release 1.1's outline and pins (``signoff/bfr_release11_pins.def``), and
``rebuilt`` against the views of run 020. ``equiv`` and ``rtl`` compare the
final netlist with the RTL register by register, with the new clock gates of
the SRAM wrappers proved as enables.

Own checks, judged against ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict and figure
   * - ``clock-report``
     - pass: every macro pin 48.2 to 66.8 ps ahead of its input registers at
       FF and 58.2 to 83.5 ps at SS
   * - ``hold-buffers``
     - pass: 1,063 (limit 2,000), 596 of them on scan links, none at a macro
       input
   * - ``hold-margin``
     - pass: derived 5 ps, configured 5 ps
   * - ``standby-leakage``
     - pass: 0.3269 mW at SS (limit 0.33 mW)
   * - ``crosstalk-check``
     - pass: func +28.8 and +8.1 ps, shift +333.7 and +7.7 ps
   * - ``spares-check``
     - pass: 53 groups, 583 cells, 1.08%, farthest site 18.2 um
   * - ``unit-equiv``
     - pass: 4 of 4 units proved
   * - ``check-views``
     - pass: abstract, netlist against the RTL, timing models, scan file with
       the unchained spares
   * - ``margins-all``
     - pass: clock tree 16.6 ps, global route 13.7 ps, within 35 and 25 ps
   * - ``slvt-routed``
     - pass: 7.4% of 54,148 standard cells
   * - ``utilization``
     - pass: 52.64%
   * - ``check-floorplan``, ``check-scan``, ``scan-shift``, ``four-state``,
       ``rc-fit``
     - pass: 13,185 of 13,185 scan flip-flops on a chain, 53 spares left out
       by name
   * - ``correlation``
     - open (listed): 59.9% of 4,393 nets within 10%, against 95%

Not run here: ``make unit-equiv-bad`` (its four failures were seen in the
commit that brought the proofs), ``make crosstalk-bad`` on release 1.2, and
TT with crosstalk.
