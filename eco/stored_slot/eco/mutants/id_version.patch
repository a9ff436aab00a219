mutant: ID keeps the version of release 1.2

--- a/rtl/bfr_regs.sv
+++ b/rtl/bfr_regs.sv
@@ -273,7 +273,7 @@
   always_comb begin
     read_value = '0;
     case (axil_araddr[7:2])
-      ADDR_ID:              read_value = {16'h4246, 8'h03, 8'(BFLY_UNITS)};
+      ADDR_ID:              read_value = {16'h4246, 8'h02, 8'(BFLY_UNITS)};
       ADDR_CTRL:            read_value = {28'd0, ctrl};
       ADDR_STATUS:          read_value = {22'd0, stored_slot, fifo_resetting, core_in_reset, replay_queue_full, busy, slot_valid};
       ADDR_IRQ_STATUS:      read_value = {29'd0, irq_report, irq_error, irq_done};
