--- a/rtl/bfr_regs.sv
+++ b/rtl/bfr_regs.sv
@@ -38,7 +38,8 @@
   input  logic        ev_report_ok,
   input  logic        ev_report_dropped,
   input  logic        ev_replay_done,
-  input  logic        ev_replay_refused
+  input  logic        ev_replay_refused,
+  input  logic        ev_profile_stored
 );
 
   localparam logic [5:0] ADDR_ID              = 6'h00;
@@ -69,12 +70,14 @@
   logic [1:0] pending_report_dropped;
   logic [1:0] pending_replay_done;
   logic [1:0] pending_replay_refused;
+  logic       pending_profile_stored;
 
   always_ff @(posedge core_clk) begin
     pending_report_ok      <= (reg_edge ? 2'd0 : pending_report_ok) + 2'(ev_report_ok & core_rst_n);
     pending_report_dropped <= (reg_edge ? 2'd0 : pending_report_dropped) + 2'(ev_report_dropped & core_rst_n);
     pending_replay_done    <= (reg_edge ? 2'd0 : pending_replay_done) + 2'(ev_replay_done & core_rst_n);
     pending_replay_refused <= (reg_edge ? 2'd0 : pending_replay_refused) + 2'(ev_replay_refused & core_rst_n);
+    pending_profile_stored <= (reg_edge ? 1'b0 : pending_profile_stored) | (ev_profile_stored & core_rst_n);
   end
 
   // write channel
@@ -134,13 +137,13 @@
   assign replay_cmd_valid = replay_pending && !reg_edge;
 
   // control and window start
-  logic [2:0] ctrl;
-  logic [2:0] ctrl_next;
+  logic [3:0] ctrl;
+  logic [3:0] ctrl_next;
 
   always_comb begin
     ctrl_next = ctrl;
     if (write_accept && write_index == ADDR_CTRL) begin
-      ctrl_next = axil_wdata[2:0];
+      ctrl_next = axil_wdata[3:0];
     end
   end
 
@@ -190,32 +193,40 @@
   // a new event wins over a clear in the same cycle so that no event is missed.
   logic irq_done;
   logic irq_error;
+  logic irq_report;
   logic irq_done_next;
   logic irq_error_next;
+  logic irq_report_next;
   logic irq_clear_write;
 
   assign irq_clear_write = write_accept && write_index == ADDR_IRQ_STATUS;
 
   always_comb begin
-    irq_done_next  = irq_done && !(irq_clear_write && axil_wdata[0]);
-    irq_error_next = irq_error && !(irq_clear_write && axil_wdata[1]);
+    irq_done_next   = irq_done && !(irq_clear_write && axil_wdata[0]);
+    irq_error_next  = irq_error && !(irq_clear_write && axil_wdata[1]);
+    irq_report_next = irq_report && !(irq_clear_write && axil_wdata[2]);
     if (pending_replay_done != 2'd0) begin
       irq_done_next = 1'b1;
     end
     if (pending_report_dropped != 2'd0 || pending_replay_refused != 2'd0 || replay_refused) begin
       irq_error_next = 1'b1;
     end
+    if (pending_profile_stored) begin
+      irq_report_next = 1'b1;
+    end
   end
 
   always_ff @(posedge reg_clk) begin
     if (!reg_rst_n) begin
-      irq_done  <= 1'b0;
-      irq_error <= 1'b0;
-      irq       <= 1'b0;
-    end else begin
-      irq_done  <= irq_done_next;
-      irq_error <= irq_error_next;
-      irq       <= (irq_done_next && ctrl_next[1]) || (irq_error_next && ctrl_next[2]);
+      irq_done   <= 1'b0;
+      irq_error  <= 1'b0;
+      irq_report <= 1'b0;
+      irq        <= 1'b0;
+    end else begin
+      irq_done   <= irq_done_next;
+      irq_error  <= irq_error_next;
+      irq_report <= irq_report_next;
+      irq        <= (irq_done_next && ctrl_next[1]) || (irq_error_next && ctrl_next[2]) || (irq_report_next && ctrl_next[3]);
     end
   end
 
@@ -233,10 +244,10 @@
   always_comb begin
     read_value = '0;
     case (axil_araddr[7:2])
-      ADDR_ID:              read_value = {16'h4246, 8'h01, 8'(BFLY_UNITS)};
-      ADDR_CTRL:            read_value = {29'd0, ctrl};
+      ADDR_ID:              read_value = {16'h4246, 8'h02, 8'(BFLY_UNITS)};
+      ADDR_CTRL:            read_value = {28'd0, ctrl};
       ADDR_STATUS:          read_value = {24'd0, fifo_resetting, core_in_reset, replay_queue_full, busy, slot_valid};
-      ADDR_IRQ_STATUS:      read_value = {30'd0, irq_error, irq_done};
+      ADDR_IRQ_STATUS:      read_value = {29'd0, irq_report, irq_error, irq_done};
       ADDR_REPORTS_OK:      read_value = {16'd0, reports_ok};
       ADDR_REPORTS_DROPPED: read_value = {16'd0, reports_dropped};
       ADDR_REPLAYS_DONE:    read_value = {16'd0, replays_done};
--- a/rtl/bfr_top.sv
+++ b/rtl/bfr_top.sv
@@ -88,6 +88,7 @@
   logic        ev_report_dropped;
   logic        ev_replay_done;
   logic        ev_replay_refused;
+  logic        ev_profile_stored;
 
   bfr_regs #(
     .BFLY_UNITS (BFLY_UNITS)
@@ -127,7 +128,8 @@
     .ev_report_ok     (ev_report_ok),
     .ev_report_dropped(ev_report_dropped),
     .ev_replay_done   (ev_replay_done),
-    .ev_replay_refused(ev_replay_refused)
+    .ev_replay_refused(ev_replay_refused),
+    .ev_profile_stored(ev_profile_stored)
   );
 
   // feedback ingress
@@ -273,6 +275,7 @@
     .busy             (busy),
     .ev_replay_done   (ev_replay_done),
     .ev_replay_refused(ev_replay_refused),
+    .ev_profile_stored(ev_profile_stored),
     .pc_axis_tdata    (pc_axis_tdata),
     .pc_axis_tuser    (pc_axis_tuser),
     .pc_axis_tlast    (pc_axis_tlast),
--- a/rtl/bfr_transform.sv
+++ b/rtl/bfr_transform.sv
@@ -25,6 +25,7 @@
   output logic         busy,
   output logic         ev_replay_done,
   output logic         ev_replay_refused,
+  output logic         ev_profile_stored,
 
   output logic [63:0]  pc_axis_tdata,
   output logic [15:0]  pc_axis_tuser,
@@ -249,4 +250,7 @@
     .ev_replay_done(ev_replay_done)
   );
 
+  // the buffer is released in the first cycle that the stored slot reads valid
+  assign ev_profile_stored = release_valid;
+
 endmodule
