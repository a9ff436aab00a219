012: OpenRCX layer RC and the register clock's true waveform
=============================================================

Two changes went into this run. The register clock is now the clock gate's
output as it is, edges 1, 2 and 5 of core_clk in mode ``func`` (edges 1, 2 and
3 in ``shift``), high for 446.4 ps and low for 1,339.3 ps, where it had been a
divide-by-two with a 50% duty cycle. The per-layer RC of the flow was fitted
again to OpenRCX, which sign-off runs, instead of the place-and-route tool's
own extraction, which read 10.7% more capacitance at the median. M2 lost 21%
of its capacitance per micron, M3 to M5 7 to 10%, and M6 and M7 gained 4%.

The netlist was unchanged (47,991 cells). Timing of the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack
   * - global route (estimate)
     - +32.87 ps
   * - routed, final
     - +21.19 ps

A partial sign-off (``--only lock,slack,clocks,electrical,sdc,constrained,
exceptions,goals,corners,parasitics``) passed every timing check::

  setup slack +30.7 ps, hold slack +9.1 ps
  pulse width, func at SS: +0.376 ns; shift: +4.93 ns
  reg_clk port skew 0.68 ps

``goals`` failed in that run only because ``--only`` had left out the checks
whose figures it reads. The pulse-width and clock checks show that the 25%
duty cycle of reg_clk is met in both modes.

Placement density
-----------------

One experiment lowered PLACE_DENSITY from 0.62 to 0.56 to relieve the
congested front end, where the slack estimate of the ``b_2`` paths of
``u_angle_decode`` is 33 to 40 ps kinder than extraction. The routed slack
was +20.88 ps (against +21.19 ps), and the worst difference of estimate and
extraction moved to ``u_corner_turn.bank_write_data`` (+64 ps at 122 ps of
slack). It was not kept.
