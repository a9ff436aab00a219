007: SRAM clock pins on buffers of their own
============================================

The routed design of run 005 (pass 3) was put through the layout and timing
checks of sign-off (``--only`` placement, macros, grid, routing, antenna,
slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics,
crossings). Slack passed in both modes at every corner, and the router's
checker found nothing. The clock check failed on slew::

  FAIL  clocks       20 of 22 items passed, 501 s
          fail slew/func/TT: 117.55 ps (at most 60), u_transform.u_corner_turn.g_bank[4].u_bank.rdata[59]$_DFF_P_/CLK; 131 of 13170 pins over

The SRAM clock pins are taken off core_clk before the tree and put back after
it. That pass connected each SRAM to the nearest leaf net of the register
tree, and banks 4 and 5 of the corner-turn both landed on one leaf, 36 and
14 um from its buffer. The two macro clock pins and the extra wire slowed the
edge at every register of that leaf, the read registers of bank 4 among them.

Each SRAM now gets a buffer of its own (the master of the nearest leaf
buffer), placed beside its clock pin and fed from the net that feeds that leaf
buffer. The SRAM is then one buffer below the same branch as its neighbours'
registers, and no leaf carries a macro. Only the tree stage and what follows
were run again.

Clock pins at TT, from ``checks/clock_report.tcl`` on the routed design:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - worst clock slew, core_clk registers
     - 118.6 ps
     - 33.3 ps
   * - worst clock slew, any clock pin
     - 118.6 ps
     - 44.9 ps (a clock gate)
   * - core_clk register arrival, min, mean, max
     - 167.9, 175.4, 206.8 ps
     - 168.9, 175.6, 183.8 ps
   * - SRAM clock arrival, min, mean, max
     - 183.4, 198.7, 224.8 ps
     - 174.3, 183.0, 188.6 ps
   * - routed setup at SS, hold at SS and FF (last repair's timing)
     - +13.7, +21.5, +7.4 ps
     - +17.9, +29.0, +9.8 ps

The same partial run failed ``crossings`` on 1,180 FIFO crossings that
have no ``[[crossing]]`` entry in the sign-off configuration yet. That is not
a layout fault and is carried in the sign-off record.
