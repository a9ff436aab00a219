003: clock tree trial and the constraints read again
====================================================

The placed design of run 002 was taken through the clock tree
(``make flow-cts``) to prove that the constraints can be read again after the
tree. The hook sets ``::clock_tree_built``, sources the flow's SDC and repairs
setup and hold.

The first trial began its hold repair at -251.6 ps (``u_reset_ctrl.reg_edge``,
fed by the port ``reg_clk_en``), inserted 1,273 hold buffers and still missed
hold by 129 ps at ``u_transform.u_pc_egress.pc_axis_tdata[56]``.

A fresh session read on the same database gave +10 ps of hold. The stage
loads the canonical SDC of placement, whose port delays count from the ideal
clock edge. A port delay with a reference pin stands beside such a delay
instead of replacing it, so every input kept a delay of 0 from the ideal edge
while the registers were 130 to 160 ps late. The hook now removes the port
delays of every clock before it sources the SDC.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fix
     - After
   * - hold endpoints missing before repair
     - 8,159
     - 80
   * - hold buffers inserted
     - 1,273
     - 195
   * - hold after repair, fast corner
     - -129.2 ps
     - +10.2 ps
   * - setup WNS after repair, SS
     - +15.1 ps
     - +15.7 ps

From placement to the tree, the worst 500 endpoints lost at most 47.5 ps
(median -1.3 ps, the repair gains), within the 60 ps placement margin
(``make margins-cts``). The tree stage is not yet part of the flow's checks.
