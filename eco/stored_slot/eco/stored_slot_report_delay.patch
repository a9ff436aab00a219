--- a/tb_extra/bfr_report_delay_tb.sv
+++ b/tb_extra/bfr_report_delay_tb.sv
@@ -4,7 +4,7 @@
   timeprecision 1ps;
 
   localparam int REPORT_BEATS = 79;
-  localparam int SLOT = 1;
+  localparam int SLOTS [2] = '{1, 2};
   localparam int MAX_STORES = 24;
   localparam int STORE_TIMEOUT = 12000;
   localparam real DRIVE_SKEW = 0.15;
@@ -16,6 +16,10 @@
   localparam logic [31:0] REPORT_IRQ_EN = 32'h8;
   localparam logic [31:0] IRQ_REPORT = 32'h4;
 
+  // stores alternate between two slots, so that STORED_SLOT changes at each
+  int slot = SLOTS[0];
+  int previous_slot = 0;
+
   logic core_clk = 0;
   logic mac_clk = 0;
   logic reg_clk_en;
@@ -265,6 +269,9 @@
       beat = 0;
       while (beat < REPORT_BEATS) begin
         fb_axis_tdata = report[beat][63:0];
+        if (beat == 0) begin
+          fb_axis_tdata[9:8] = 2'(slot);
+        end
         fb_axis_tkeep = report[beat][71:64];
         fb_axis_tlast = report[beat][72];
         fb_axis_tvalid = 1;
@@ -293,7 +300,7 @@
   logic irq_before = 0;
 
   always @(negedge core_clk) begin
-    if (bfr_bank_pins::written[SLOT]) begin
+    if (bfr_bank_pins::written[slot]) begin
       if (writes_seen == 0) begin
         first_write = core_cycle;
         ingests_started++;
@@ -349,7 +356,7 @@
         check(0, "STATUS read taken at its edge while polling");
         return;
       end
-      if (data[SLOT]) begin
+      if (data[slot]) begin
         lag_high = accept_edge - start;
         return;
       end
@@ -377,7 +384,7 @@
     end
     reg_read_at(ADDR_STATUS, start + best, data, taken);
     check(taken, $sformatf("store %0d: STATUS read taken at first write + %0d", index, best));
-    if (taken && data[SLOT]) begin
+    if (taken && data[slot]) begin
       lag_high = best;
     end else if (taken) begin
       lag_low = best;
@@ -385,17 +392,29 @@
   endtask
 
   // one store
-  // phase 0 is a store whose edge t + 2 is a reg_clk edge. Once the lag is known, one IRQ_STATUS read
-  // is taken either at the expected edge of REPORT, where it must still read 0, or one reg_clk cycle
-  // later, where it must read 1, so that the reads fix that edge through the register port.
+  // phase 0 is a store whose edge t + 2 is a reg_clk edge. Once the lag is known, one read is taken
+  // either at the expected edge of REPORT or one reg_clk cycle later, so that the reads fix that edge
+  // through the register port. An IRQ_STATUS read must give REPORT as 0 and then 1, a STATUS read
+  // the previous store's STORED_SLOT and then this store's. Each store takes the read of its phase
+  // that was taken least often.
   typedef struct {
+    int slot;
     longint first;
     longint last;
     longint irq;
   } store_t;
 
   store_t stores [$];
-  int reads_done [2][2] = '{'{0, 0}, '{0, 0}};
+  int reads_done [2][2][2];
+
+  function automatic bit reads_complete();
+    foreach (reads_done[register, phase, late]) begin
+      if (reads_done[register][phase][late] == 0) begin
+        return 0;
+      end
+    end
+    return 1;
+  endfunction
 
   task automatic measure_store(int index);
     store_t store;
@@ -408,7 +427,11 @@
     int ended;
     int phase;
     int late_read;
+    int status_read;
+    int want;
 
+    slot = SLOTS[index % 2];
+    store.slot = slot;
     started = ingests_started;
     ended = ingests_ended;
     start = core_cycle;
@@ -417,7 +440,7 @@
       next_cycle();
     end
     if (ingests_started == started) begin
-      check(0, $sformatf("store %0d: profile bank %0d written within %0d core cycles", index, SLOT, STORE_TIMEOUT));
+      check(0, $sformatf("store %0d: profile bank %0d written within %0d core cycles", index, slot, STORE_TIMEOUT));
       return;
     end
     store.first = first_write;
@@ -429,15 +452,38 @@
     end else begin
       store_edge = store.first + lag_low;
       phase = is_reg_edge(store_edge + 2) ? 0 : 1;
-      late_read = (reads_done[phase][0] > reads_done[phase][1]) ? 1 : 0;
+      status_read = 0;
+      late_read = 0;
+      for (int register = 0; register < 2; register++) begin
+        for (int late = 0; late < 2; late++) begin
+          if (reads_done[register][phase][late] < reads_done[status_read][phase][late_read]) begin
+            status_read = register;
+            late_read = late;
+          end
+        end
+      end
       read_edge = store_edge + 2 + phase + 2 * late_read;
-      reg_read_at(ADDR_IRQ_STATUS, read_edge, data, taken);
-      if (taken) begin
-        reads_done[phase][late_read]++;
-        check(data[2] == late_read[0], $sformatf("store %0d: IRQ_STATUS read taken at t + %0d gives REPORT = %0d, expected %0d",
-                                                index, read_edge - store_edge, data[2], late_read));
+      if (status_read == 0) begin
+        reg_read_at(ADDR_IRQ_STATUS, read_edge, data, taken);
+        if (taken) begin
+          reads_done[0][phase][late_read]++;
+          check(data[2] == late_read[0], $sformatf("store %0d: IRQ_STATUS read taken at t + %0d gives REPORT = %0d, expected %0d",
+                                                  index, read_edge - store_edge, data[2], late_read));
+        end else begin
+          check(0, $sformatf("store %0d: IRQ_STATUS read taken at t + %0d", index, read_edge - store_edge));
+        end
       end else begin
-        check(0, $sformatf("store %0d: IRQ_STATUS read taken at t + %0d", index, read_edge - store_edge));
+        reg_read_at(ADDR_STATUS, read_edge, data, taken);
+        if (taken) begin
+          reads_done[1][phase][late_read]++;
+          want = late_read ? slot : previous_slot;
+          check(data[9:8] == 2'(want), $sformatf("store %0d: STATUS read taken at t + %0d gives STORED_SLOT = %0d, expected %0d",
+                                                index, read_edge - store_edge, data[9:8], want));
+          check(data[slot] == 1'b1, $sformatf("store %0d: STATUS read taken at t + %0d gives SLOT_VALID[%0d] = 1", index,
+                                             read_edge - store_edge, slot));
+        end else begin
+          check(0, $sformatf("store %0d: STATUS read taken at t + %0d", index, read_edge - store_edge));
+        end
       end
     end
 
@@ -453,7 +499,9 @@
     stores.push_back(store);
 
     reg_read(ADDR_STATUS, data);
-    check(data[SLOT] == 1'b1, $sformatf("store %0d: SLOT_VALID[%0d] reads 1", index, SLOT));
+    check(data[slot] == 1'b1, $sformatf("store %0d: SLOT_VALID[%0d] reads 1", index, slot));
+    check(data[9:8] == 2'(slot), $sformatf("store %0d: STORED_SLOT reads %0d", index, slot));
+    previous_slot = slot;
     reg_write(ADDR_IRQ_STATUS, IRQ_REPORT);
     reg_read(ADDR_IRQ_STATUS, data);
     check(data[2] == 1'b0 && irq === 1'b0, $sformatf("store %0d: REPORT and irq cleared", index));
@@ -474,7 +522,7 @@
       seen[phase]++;
       delays[phase] = {delays[phase], (seen[phase] == 1) ? "" : " ", $sformatf("%0d", delay)};
       check(delay == 2 + phase, $sformatf("store %0d: first write %0d, last write %0d, SLOT_VALID[%0d] set at %0d, reg_clk edge at t + %0d, irq set at t + %0d, expected t + %0d",
-                                          i, stores[i].first, stores[i].last, SLOT, store_edge, 2 + phase, delay, 2 + phase));
+                                          i, stores[i].first, stores[i].last, stores[i].slot, store_edge, 2 + phase, delay, 2 + phase));
       check(stores[i].last - stores[i].first == stores[0].last - stores[0].first,
             $sformatf("store %0d: ingest span %0d core cycles, as the first store's", i, stores[i].last - stores[i].first));
     end
@@ -519,15 +567,14 @@
     check(data[3:0] == 4'h8, "CTRL reads REPORT_IRQ_EN alone");
 
     count = 0;
-    while (count < MAX_STORES && !(lag_known() && reads_done[0][0] > 0 && reads_done[0][1] > 0 && reads_done[1][0] > 0
-                                  && reads_done[1][1] > 0)) begin
+    while (count < MAX_STORES && !(lag_known() && reads_complete())) begin
       measure_store(count);
       count++;
     end
     check(lag_known(), $sformatf("store lag fixed to one core cycle within %0d stores (%0d to %0d)", count, lag_low,
                                  lag_high - 1));
-    check(reads_done[0][0] > 0 && reads_done[0][1] > 0 && reads_done[1][0] > 0 && reads_done[1][1] > 0,
-          $sformatf("both reg_clk phases and both IRQ_STATUS read edges seen within %0d stores", count));
+    check(reads_complete(), $sformatf("both reg_clk phases, each with IRQ_STATUS and STATUS read at both edges, within %0d stores",
+                                      count));
     if (lag_known()) begin
       judge_stores();
     end
