002: two butterfly units as the design of record
================================================

The 86,796 cells of run 001 are nearest 48,000 at two butterfly units, so
``BFLY_UNITS`` was set to 2 and the design was synthesized and placed again.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 3 units (001)
     - Cells, 2 units
   * - ``u_transform.g_unit[*]``
     - 52,734
     - 35,243
   * - ``u_phase_align``
     - 10,184
     - 10,110
   * - ``u_angle_decode``
     - 7,290
     - 7,378
   * - ``u_fb_ingress``
     - 4,561
     - 4,545
   * - ``u_transform.u_pc_egress``
     - 4,348
     - 2,388
   * - ``u_transform.u_xform_ctrl``
     - 2,577
     - 2,179
   * - ``u_transform.u_corner_turn``
     - 2,098
     - 2,091
   * - ``u_unpack``
     - 1,379
     - 1,376
   * - ``u_transform.u_profile_store``
     - 903
     - 886
   * - ``u_regs``, ``u_reset_ctrl`` and glue
     - 722
     - 719
   * - total
     - 86,796
     - 66,915

The synthesized cell area was 9,821 um2 with 13,454 flip-flops. The die is
238.68 x 158.76 um::

  die_area: scan 13454 x 0.073 = 982.1 um2
  die_area: hold buffers 880 macro inputs x 5 x 0.044 = 192.5 um2
  die_area: tree and repair 16%, cells at routing 12755.2 um2
  die_area: die 238.68 x 158.76 um (first estimate 216 x 144)
  die_area: utilization at routing 52.7%, now 43.8%

The measured scan factor is exactly the estimate: SDFHx1 is five sites wider
than DFFHQNx1, 0.0729 um2 a flip-flop.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3 units (001)
     - 2 units
   * - synthesis estimate, worst miss
     - 2 ps
     - 44 ps
   * - placed WNS, TNS at SS
     - -26.04, -83.77 ps
     - -2.26, -4.28 ps
   * - placed hold, fast corner, before the tree
     - -0.52 ps
     - 4.26 ps
   * - global placement overflow
     - 0.0998
     - 0.0991
   * - placed utilization
     - 47.9%
     - 48.2%

The worst placed path runs from ``u_transform.g_unit[0].u_unit.k1_s1[1]`` to
``load_exponent_s2[9]`` (the k1 times exponent product). The floorplan and
constraint checks passed, the placed netlist was proved equal to the RTL in
27 s (mode replace, ``scan_en`` held at 0, registers free), and the early
sign-off passed lock, placement, exceptions, constrained and sdc in both modes.

The flow removes 32 registers that nothing reads,
``u_transform.u_corner_turn.rd_lane_data[127:96]``, the read lane of a third
unit. Synthesis keeps them by the register policy, and the dead-logic step of
the floorplan takes them out.

Setup margins, first measured
-----------------------------

The slack of each endpoint was taken from the synthesized netlist (timed in the
layout tool without wires) and from the placed design (``make margins``). Of
the worst 500 endpoints at synthesis::

  stage_margin: worst loss 133.7 ps at u_transform.g_unit[0].u_unit.load_exponent_s2[9]$_DFF_P_/D, median 72.8 ps, margin 120 ps

The synthesis margin of 120 ps is exceeded by the worst endpoint and met by the
median. The loss includes the slower scan flip-flops, the wires
and the repairs of placement.

Not run: routing, sign-off timing. The design of this run is not the final RTL:
the butterfly unit and the front end changed after it.
