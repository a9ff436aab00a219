004: butterfly unit and front end reworked
==========================================

The butterfly unit took three-multiply complex products and parity-banked
halves, and the decoder and the aligner share two multipliers. The design of
record (two units, commit 4e4ceb9) was built from a clean folder with ``make ci-flow`` in 3 min
54 s of wall time on 4 threads, and every step passed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, run 002
     - Cells, this run
   * - ``u_transform.g_unit[0]``, ``[1]``
     - 17,627, 17,616
     - 11,421, 11,469
   * - ``u_phase_align``
     - 10,110
     - 8,812
   * - ``u_angle_decode``
     - 7,378
     - 5,117
   * - ``u_fb_ingress``
     - 4,545
     - 2,237
   * - ``u_transform.u_pc_egress``
     - 2,388
     - 2,349
   * - ``u_transform.u_xform_ctrl``
     - 2,179
     - 2,115
   * - ``u_transform.u_corner_turn``
     - 2,091
     - 2,092
   * - ``u_unpack``
     - 1,376
     - 1,369
   * - ``u_transform.u_profile_store``
     - 886
     - 907
   * - ``u_regs``, ``u_reset_ctrl`` and glue
     - 719
     - 705
   * - total
     - 66,915
     - 48,593

The synthesized cell area is 7,523 um2, near the 7,600 um2 of the first
estimate, and the die is 223.02 x 148.50 um. Synthesis estimates a miss of
15 ps after layout, and its worst path without wires, -135 ps, still ends in the
sine table of the decoder (``u_angle_decode.u_sincos_rom.sin_value[11]``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - This run
   * - placed WNS, TNS at SS
     - -2.26, -4.28 ps
     - +4.80, 0 ps
   * - placed hold, fast corner, before the tree
     - +4.26 ps
     - +0.85 ps
   * - global placement overflow
     - 0.0991
     - 0.0998
   * - placed utilization
     - 48.2%
     - 47.9%
   * - after the tree and its repair: WNS at SS, hold at FF
     - +15.70, +10.16 ps
     - +15.36, +10.45 ps
   * - hold buffers of the tree stage
     - 195
     - 460

The worst placed endpoints at SS:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack
   * - ``u_phase_align.first_high_3[13]``
     - 4.80 ps
   * - ``u_angle_decode.second_4[29]``
     - 5.70 ps
   * - ``u_angle_decode.first_4[29]``
     - 6.46 ps
   * - ``u_transform.g_unit[0].u_unit.u_load_twiddle.u_table.sin_value[10]``
     - 12.50 ps
   * - ``u_transform.g_unit[0].u_unit.load_exponent_s2[9]``
     - 13.34 ps

The placed netlist was proved equal to the RTL in 20 s, and the early sign-off
passed in both modes. The stage margins, worst and median loss of the worst 500
endpoints::

  synthesis to placement: worst loss 144.7 ps at u_transform.g_unit[1].u_unit.load_result_s5[30]$_DFF_P_/D, median 84.9 ps, margin 120 ps
  placement to the tree:  worst loss 43.5 ps at u_transform.g_unit[0].u_unit.product_common_high_s3[20]$_DFF_P_/D, median 2.5 ps, margin 60 ps

The synthesis slack here is that of the netlist timed without wires. Against it
the 120 ps synthesis margin is too small for the worst endpoints, which lose
up to 145 ps. The placement margin holds.

An intermediate state of the butterfly RTL, between runs 002 and 004, could
not be proved: the equivalence check ended without an answer after its
30 minute budget, on the placed netlist and (after 8 minutes, stopped) on the
synthesized one. The reworked RTL of this run proves in 20 s.

Not run: global and detailed routing, extraction, sign-off timing and the
scan chains, which are not stitched yet.
