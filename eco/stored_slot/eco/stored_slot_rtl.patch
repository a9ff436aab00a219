diff -ruN a/rtl/bfr_regs.sv b/rtl/bfr_regs.sv
--- a/rtl/bfr_regs.sv
+++ b/rtl/bfr_regs.sv
@@ -39,7 +39,8 @@
   input  logic        ev_report_dropped,
   input  logic        ev_replay_done,
   input  logic        ev_replay_refused,
-  input  logic        ev_profile_stored
+  input  logic        ev_profile_stored,
+  input  logic [1:0]  ev_profile_slot
 );
 
   localparam logic [5:0] ADDR_ID              = 6'h00;
@@ -80,6 +81,25 @@
     pending_profile_stored <= (reg_edge ? 1'b0 : pending_profile_stored) | (ev_profile_stored & core_rst_n);
   end
 
+  // slot of the latest store, taken in the core domain in the cycle of the store event and held
+  // until the next one; the register side loads it into STORED_SLOT at the edge that takes the
+  // event, so STORED_SLOT and REPORT change together. A store event during a core reset loads it
+  // too, but sets no pending event, and the next store loads it again before any edge takes it.
+  logic [1:0] pending_slot;
+
+  always_ff @(posedge core_clk) begin
+    if (ev_profile_stored) begin
+      pending_slot <= ev_profile_slot;
+    end
+  end
+
+  // Stores are at least one ingest job apart, so at most one store event waits for the register
+  // side: a new event never meets one that no reg_clk edge has taken yet. The pending event has no
+  // reset of its own, so the check waits four edges after the core reset.
+  store_single: assert property (@(posedge core_clk) disable iff (!core_rst_n)
+    (ev_profile_stored & core_rst_n) !== 1'b1 || $past(core_rst_n, 4) !== 1'b1
+    || (pending_profile_stored & ~reg_edge) !== 1'b1);
+
   // write channel
   logic       write_ready;
   logic       write_accept;
@@ -136,6 +156,17 @@
 
   assign replay_cmd_valid = replay_pending && !reg_edge;
 
+  // slot of the latest profile store, loaded with REPORT's event; a core reset leaves it
+  logic [1:0] stored_slot;
+
+  always_ff @(posedge reg_clk) begin
+    if (!reg_rst_n) begin
+      stored_slot <= 2'd0;
+    end else if (pending_profile_stored) begin
+      stored_slot <= pending_slot;
+    end
+  end
+
   // control and window start
   logic [3:0] ctrl;
   logic [3:0] ctrl_next;
@@ -244,9 +275,9 @@
   always_comb begin
     read_value = '0;
     case (axil_araddr[7:2])
-      ADDR_ID:              read_value = {16'h4246, 8'h02, 8'(BFLY_UNITS)};
+      ADDR_ID:              read_value = {16'h4246, 8'h03, 8'(BFLY_UNITS)};
       ADDR_CTRL:            read_value = {28'd0, ctrl};
-      ADDR_STATUS:          read_value = {24'd0, fifo_resetting, core_in_reset, replay_queue_full, busy, slot_valid};
+      ADDR_STATUS:          read_value = {22'd0, stored_slot, fifo_resetting, core_in_reset, replay_queue_full, busy, slot_valid};
       ADDR_IRQ_STATUS:      read_value = {29'd0, irq_report, irq_error, irq_done};
       ADDR_REPORTS_OK:      read_value = {16'd0, reports_ok};
       ADDR_REPORTS_DROPPED: read_value = {16'd0, reports_dropped};
diff -ruN a/rtl/bfr_top.sv b/rtl/bfr_top.sv
--- a/rtl/bfr_top.sv
+++ b/rtl/bfr_top.sv
@@ -89,6 +89,7 @@
   logic        ev_replay_done;
   logic        ev_replay_refused;
   logic        ev_profile_stored;
+  logic [1:0]  ev_profile_slot;
 
   bfr_regs #(
     .BFLY_UNITS (BFLY_UNITS)
@@ -129,7 +130,8 @@
     .ev_report_dropped(ev_report_dropped),
     .ev_replay_done   (ev_replay_done),
     .ev_replay_refused(ev_replay_refused),
-    .ev_profile_stored(ev_profile_stored)
+    .ev_profile_stored(ev_profile_stored),
+    .ev_profile_slot  (ev_profile_slot)
   );
 
   // feedback ingress
@@ -276,6 +278,7 @@
     .ev_replay_done   (ev_replay_done),
     .ev_replay_refused(ev_replay_refused),
     .ev_profile_stored(ev_profile_stored),
+    .ev_profile_slot  (ev_profile_slot),
     .pc_axis_tdata    (pc_axis_tdata),
     .pc_axis_tuser    (pc_axis_tuser),
     .pc_axis_tlast    (pc_axis_tlast),
diff -ruN a/rtl/bfr_transform.sv b/rtl/bfr_transform.sv
--- a/rtl/bfr_transform.sv
+++ b/rtl/bfr_transform.sv
@@ -26,6 +26,7 @@
   output logic         ev_replay_done,
   output logic         ev_replay_refused,
   output logic         ev_profile_stored,
+  output logic [1:0]   ev_profile_slot,
 
   output logic [63:0]  pc_axis_tdata,
   output logic [15:0]  pc_axis_tuser,
@@ -42,6 +43,7 @@
   logic [1:0]   job_slot;
   logic         job_auto;
   logic         release_valid;
+  logic [1:0]   release_slot;
   logic         release_buffer;
   logic         ct_rd_valid;
   logic         ct_rd_buffer;
@@ -154,6 +156,7 @@
     .job_slot         (job_slot),
     .job_auto         (job_auto),
     .release_valid    (release_valid),
+    .release_slot     (release_slot),
     .release_buffer   (release_buffer),
     .ct_rd_valid      (ct_rd_valid),
     .ct_rd_buffer     (ct_rd_buffer),
@@ -253,5 +256,6 @@
 
   // the buffer is released in the first cycle that the stored slot reads valid
   assign ev_profile_stored = release_valid;
+  assign ev_profile_slot   = release_slot;
 
 endmodule
diff -ruN a/rtl/bfr_xform_ctrl.sv b/rtl/bfr_xform_ctrl.sv
--- a/rtl/bfr_xform_ctrl.sv
+++ b/rtl/bfr_xform_ctrl.sv
@@ -18,6 +18,7 @@
   input  logic [1:0]                   job_slot,
   input  logic                         job_auto,
   output logic                         release_valid,
+  output logic [1:0]                   release_slot,
   output logic                         release_buffer,
 
   output logic                         ct_rd_valid,
@@ -195,6 +196,10 @@
     release_buffer <= active_buffer;
   end
 
+  // slot of the store event: release_valid is high in the cycle after the ingest's last write, and
+  // active_slot changes at the next queue pop at the earliest, which is the edge that ends that cycle
+  assign release_slot = active_slot;
+
   assign busy = (job_state != JOB_IDLE) | (queue_count != 4'd0) | egress_pending;
 
   // butterfly issue, one kernel or (ingest) both halves back to back
