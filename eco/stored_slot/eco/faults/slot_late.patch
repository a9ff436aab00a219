deliberate test bug: STORED_SLOT passes one more reg_clk register on its way to the read
multiplexer, so it changes one reg_clk cycle after the edge that sets REPORT

--- a/rtl/bfr_regs.sv
+++ b/rtl/bfr_regs.sv
@@ -165,6 +165,12 @@
     end
   end
 
+  logic [1:0] stored_slot_late;
+
+  always_ff @(posedge reg_clk) begin
+    stored_slot_late <= stored_slot;
+  end
+
   // control and window start
   logic [3:0] ctrl;
   logic [3:0] ctrl_next;
@@ -275,7 +281,7 @@
     case (axil_araddr[7:2])
       ADDR_ID:              read_value = {16'h4246, 8'h03, 8'(BFLY_UNITS)};
       ADDR_CTRL:            read_value = {28'd0, ctrl};
-      ADDR_STATUS:          read_value = {22'd0, stored_slot, fifo_resetting, core_in_reset, replay_queue_full, busy, slot_valid};
+      ADDR_STATUS:          read_value = {22'd0, stored_slot_late, fifo_resetting, core_in_reset, replay_queue_full, busy, slot_valid};
       ADDR_IRQ_STATUS:      read_value = {29'd0, irq_report, irq_error, irq_done};
       ADDR_REPORTS_OK:      read_value = {16'd0, reports_ok};
       ADDR_REPORTS_DROPPED: read_value = {16'd0, reports_dropped};
