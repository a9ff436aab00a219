001: first synthesis and placement, three butterfly units
==========================================================

The first full netlist (``BFLY_UNITS`` = 3) was synthesized from the RTL on
top of commit f8cadd0, with the working tree of that time, and taken through
the floorplan, scan swap and placement with ``make place``.

Cell count
----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``u_transform.g_unit[0]``, ``[1]``, ``[2]``
     - 17,651, 17,632, 17,451
   * - ``u_phase_align``
     - 10,184
   * - ``u_angle_decode``
     - 7,290
   * - ``u_fb_ingress``
     - 4,561
   * - ``u_transform.u_pc_egress``
     - 4,348
   * - ``u_transform.u_xform_ctrl``
     - 2,577
   * - ``u_transform.u_corner_turn``
     - 2,098
   * - ``u_unpack``
     - 1,379
   * - ``u_transform.u_profile_store``
     - 903
   * - ``u_regs``
     - 682
   * - ``u_reset_ctrl`` and top-level glue
     - 40
   * - total
     - 86,796

The count is 1.8 times the 48,000 of the requirements. A butterfly unit holds
about 17,600 cells against the 9,500 of the estimate, and the fixed part about
34,000 against 20,000. The synthesized cell area was 12,690 um2 (16,523
flip-flops, a third of the area) against the 7,600 um2 of the first estimate.

Timing and placement
--------------------

The first synthesis named no reg_clk, because the reg_clk gate's pin is found
by its flat name and ``u_reset_ctrl`` was kept as a module. Synthesis then
relaxed the whole design (WNS -279 ps). ``u_reset_ctrl`` is now
flattened, and the constraints find the gate. The next worst path ran from
``scan_en`` to the test enables of the clock gates, because the free test
enables were timed from half a core period. In the flow they now start at the
port edge (see the constraints).

Synthesis then estimated a miss of 2 ps after layout and reported a worst
slack of -144 ps without wires. The worst endpoints were:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack
   * - ``u_angle_decode.u_sincos_rom.cos_value[14]``
     - -144 ps
   * - ``u_transform.g_unit[1].u_unit.u_load_twiddle.u_table.cos_value[14]``
     - -112 ps
   * - ``u_phase_align.ir_high_3[21]``
     - -101 ps

The die came out at 259.74 x 172.80 um, 52.7% estimated at routing. After
detailed placement at SS, with scan flip-flops, clock gates, derates and
uncertainty in, WNS was -26.04 ps and TNS -83.77 ps over 8 endpoints. The
worst path runs from the twiddle table of ``u_transform.g_unit[2]``
(``u_butterfly_twiddle.u_table.sin_value[1]``) into the multiplier register
``product_ii_s3[30]``. Hold at the fast corner, before the tree, missed by
0.52 ps at the write data of a corner-turn bank (``wd_in[28]``).

Global placement ended at an overflow of 0.0998, and the placed utilization
was 47.9%. The equivalence check stopped without an answer, because the reference holds
x where the RTL reads past the end of an array. The check now lets such an x
take any value and starts from the three resets.

Not run: clock tree, routing, sign-off timing.
