mutant: STATUS bit 9 reads 0

--- a/rtl/bfr_regs.sv
+++ b/rtl/bfr_regs.sv
@@ -275,7 +275,7 @@
     case (axil_araddr[7:2])
       ADDR_ID:              read_value = {16'h4246, 8'h03, 8'(BFLY_UNITS)};
       ADDR_CTRL:            read_value = {28'd0, ctrl};
-      ADDR_STATUS:          read_value = {22'd0, stored_slot, fifo_resetting, core_in_reset, replay_queue_full, busy, slot_valid};
+      ADDR_STATUS:          read_value = {22'd0, 1'b0, stored_slot[0], fifo_resetting, core_in_reset, replay_queue_full, busy, slot_valid};
       ADDR_IRQ_STATUS:      read_value = {29'd0, irq_report, irq_error, irq_done};
       ADDR_REPORTS_OK:      read_value = {16'd0, reports_ok};
       ADDR_REPORTS_DROPPED: read_value = {16'd0, reports_dropped};
