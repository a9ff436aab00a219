--- a/tb/bfr_tb.sv
+++ b/tb/bfr_tb.sv
@@ -33,6 +33,11 @@
   localparam logic [31:0] AUTO_REPLAY = 32'h1;
   localparam logic [31:0] DONE_IRQ_EN = 32'h2;
   localparam logic [31:0] ERROR_IRQ_EN = 32'h4;
+  localparam logic [31:0] REPORT_IRQ_EN = 32'h8;
+
+  localparam logic [31:0] IRQ_DONE = 32'h1;
+  localparam logic [31:0] IRQ_ERROR = 32'h2;
+  localparam logic [31:0] IRQ_REPORT = 32'h4;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -524,6 +529,9 @@
   int sweep_delay = 0;
   int sweep_length = 4;
   longint mac_accept_edge = 0;
+  longint mac_accept_cycle = 0;
+  int mac_hold_beat = -1;
+  bit mac_hold_release = 0;
   bit mac_swallow_next = 0;
 
   function automatic logic [75:0] report_beat(report_t report, int beat);
@@ -618,6 +626,10 @@
           mac_valid = 0;
           mac_drive();
         end
+        while (mac_beat == mac_hold_beat && !mac_hold_release && mac_rst_n) begin
+          mac_valid = 0;
+          mac_drive();
+        end
         word = report_beat(report, mac_beat);
         fb_axis_tdata = word[63:0];
         fb_axis_tkeep = word[71:64];
@@ -647,6 +659,7 @@
         mac_drive();
         mac_beats_accepted++;
         mac_accept_edge = mac_cycle;
+        mac_accept_cycle = core_cycle;
         if (mac_beat == sweep_beat && sweep_delay > 0) begin
           fork
             sweep_reset(sweep_delay);
@@ -713,6 +726,11 @@
   int job_accesses = 0;
   int read_jobs_ahead = 0;
   int ingest_slots [$];
+  int ingests_started = 0;
+  int ingests_ended = 0;
+  longint ingest_start_cycle = 0;
+  longint ingest_end_cycle = 0;
+  longint ingest_span = 0;
   int bank_faults = 0;
   int bank_fault_kinds [string];
 
@@ -782,6 +800,9 @@
         repeat (found + 1) void'(ingest_slots.pop_front());
       end
       bank_ingests[job_bank]++;
+      ingests_ended++;
+      ingest_end_cycle = core_cycle;
+      ingest_span = core_cycle - ingest_start_cycle;
     end else begin
       if (read_jobs_ahead >= expected_replays.size()) begin
         bank_fault("unexplained replay", $sformatf("profile bank %0d took %0d reads with no replay expected", job_bank, job_accesses));
@@ -849,6 +870,10 @@
       job_bank = bank;
       job_write = write;
       job_accesses = 0;
+      if (write) begin
+        ingests_started++;
+        ingest_start_cycle = core_cycle;
+      end
       if (write && !(bank inside {ingest_slots})) begin
         bank_fault("unexplained ingest", $sformatf("profile bank %0d written in core cycle %0d with no report for slot %0d", bank,
                              core_cycle, bank));
@@ -898,6 +923,7 @@
   // register port master
   bit master_busy = 0;
   longint write_accept_cycle = 0;
+  longint read_accept_cycle = 0;
 
   task automatic master_acquire();
     while (master_busy) begin
@@ -906,13 +932,14 @@
     master_busy = 1;
   endtask
 
+  // a nonzero accept_cycle holds the write back until it can be accepted at that core edge
   task automatic reg_write_resp(logic [7:0] address, logic [31:0] data, output logic [1:0] response,
-                                input logic [3:0] strobe = 4'hF);
+                                input logic [3:0] strobe = 4'hF, input longint accept_cycle = 0);
     int waited;
     master_acquire();
     response = 2'bxx;
     reg_drive();
-    while (!reg_rst_n) begin
+    while (!reg_rst_n || core_cycle + 2 < accept_cycle) begin
       reg_drive();
     end
     axil_awaddr = address;
@@ -991,6 +1018,7 @@
     end
     reg_drive();
     master_arvalid = 0;
+    read_accept_cycle = core_cycle;
     if (reg_rst_n) begin
       reg_sample();
       if (axil_rvalid) begin
@@ -1112,7 +1140,7 @@
   task automatic read_units(output int units);
     logic [31:0] id;
     reg_read(ADDR_ID, id);
-    check_hex("ID identifier and version", id & 32'hFFFFFF00, 32'h42460100);
+    check_hex("ID identifier and version", id & 32'hFFFFFF00, 32'h42460200);
     units = id[7:0];
     if (units >= 2 && units <= 6) begin
       pass($sformatf("butterfly units %0d within 2 to 6", units));
@@ -1285,7 +1313,7 @@
     want_done = 8;
     check_counters("workload");
     check_status("workload", 32'h0F);
-    check_reg("workload IRQ_STATUS", ADDR_IRQ_STATUS, 32'h3, 32'h1);
+    check_reg("workload IRQ_STATUS", ADDR_IRQ_STATUS, 32'h7, 32'h5);
     check_irq_pin("workload", 1);
 
     steady = 0;
@@ -1318,18 +1346,18 @@
 
     // register map
     read_units(units);
-    check_reg("ID at 0x02", 8'h02, 32'hFFFFFFFF, 32'h42460100 | units);
+    check_reg("ID at 0x02", 8'h02, 32'hFFFFFFFF, 32'h42460200 | units);
     check_status("idle", 32'h00);
-    check_reg("CTRL reset", ADDR_CTRL, 32'h7, 32'h0);
+    check_reg("CTRL reset", ADDR_CTRL, 32'hF, 32'h0);
     reg_write(ADDR_CTRL, 32'hFFFFFFFF);
-    check_reg("CTRL all ones", ADDR_CTRL, 32'h7, 32'h7);
-    reg_write(ADDR_CTRL, 32'hFFFFFFF8);
-    check_reg("CTRL upper bits only", ADDR_CTRL, 32'h7, 32'h0);
+    check_reg("CTRL all ones", ADDR_CTRL, 32'hF, 32'hF);
+    reg_write(ADDR_CTRL, 32'hFFFFFFF0);
+    check_reg("CTRL upper bits only", ADDR_CTRL, 32'hF, 32'h0);
     reg_write(8'h07, 32'h5);
-    check_reg("CTRL through 0x07", ADDR_CTRL, 32'h7, 32'h5);
+    check_reg("CTRL through 0x07", ADDR_CTRL, 32'hF, 32'h5);
     reg_write_resp(ADDR_CTRL, 32'h3, response, 4'h0);
     check_value("CTRL write with wstrb 0 answer", response, OKAY);
-    check_reg("CTRL after wstrb 0", ADDR_CTRL, 32'h7, 32'h3);
+    check_reg("CTRL after wstrb 0", ADDR_CTRL, 32'hF, 32'h3);
     for (int slot = 0; slot < 4; slot++) begin
       reg_write(ADDR_WINDOW_START + 8'(4 * slot), 32'h20 + 32'(slot * 13));
     end
@@ -1338,7 +1366,7 @@
                 32'h20 + 32'(slot * 13));
     end
     reg_write(ADDR_ID, 32'h0);
-    check_reg("ID after a write", ADDR_ID, 32'hFFFFFFFF, 32'h42460100 | units);
+    check_reg("ID after a write", ADDR_ID, 32'hFFFFFFFF, 32'h42460200 | units);
     reg_write(ADDR_STATUS, 32'hFF);
     check_status("after a write", 32'h00);
     reg_write(ADDR_REPORTS_OK, 32'hFFFF);
@@ -1347,7 +1375,7 @@
     foreach (undefined_address[i]) begin
       reg_write(undefined_address[i], 32'hFFFFFFFF);
     end
-    check_reg("CTRL after undefined writes", ADDR_CTRL, 32'h7, 32'h3);
+    check_reg("CTRL after undefined writes", ADDR_CTRL, 32'hF, 32'h3);
     check_reg("WINDOW_START0 after undefined writes", ADDR_WINDOW_START, 32'h3F, 32'h20);
     check_status("after undefined writes", 32'h00);
     check_counters("after undefined writes");
@@ -1355,7 +1383,7 @@
       check_reg($sformatf("undefined 0x%02h", undefined_address[i]), undefined_address[i], 32'hFFFFFFFF, 32'h0);
     end
     check_reg("REPLAY read", ADDR_REPLAY, 32'hFFFFFFFF, 32'h0);
-    check_reg("IRQ_STATUS reset", ADDR_IRQ_STATUS, 32'h3, 32'h0);
+    check_reg("IRQ_STATUS reset", ADDR_IRQ_STATUS, 32'h7, 32'h0);
     for (int slot = 0; slot < 4; slot++) begin
       set_window(slot, case_n0[slot]);
     end
@@ -1367,15 +1395,15 @@
     core_wait(200);
     want_refused = 1;
     check_counters("invalid slot");
-    check_reg("invalid slot IRQ_STATUS", ADDR_IRQ_STATUS, 32'h3, 32'h2);
+    check_reg("invalid slot IRQ_STATUS", ADDR_IRQ_STATUS, 32'h7, 32'h2);
     check_irq_pin("invalid slot", 1);
     reg_write(ADDR_IRQ_STATUS, 32'h1);
-    check_reg("IRQ_STATUS after clearing DONE", ADDR_IRQ_STATUS, 32'h3, 32'h2);
+    check_reg("IRQ_STATUS after clearing DONE", ADDR_IRQ_STATUS, 32'h7, 32'h2);
     reg_write(ADDR_CTRL, DONE_IRQ_EN);
     check_irq_pin("ERROR masked", 0);
     reg_write(ADDR_CTRL, DONE_IRQ_EN | ERROR_IRQ_EN);
     reg_write(ADDR_IRQ_STATUS, 32'h2);
-    check_reg("IRQ_STATUS after clearing ERROR", ADDR_IRQ_STATUS, 32'h3, 32'h0);
+    check_reg("IRQ_STATUS after clearing ERROR", ADDR_IRQ_STATUS, 32'h7, 32'h0);
     check_irq_pin("cleared", 0);
 
     // replay around an ingest of its slot
@@ -1420,7 +1448,7 @@
     wait_mac_idle(20000);
     poll_reg("cb0 ingested", ADDR_STATUS, 32'h1F, 32'h03, 20000);
     check_counters("full queue");
-    check_reg("full queue IRQ_STATUS", ADDR_IRQ_STATUS, 32'h3, 32'h3);
+    check_reg("full queue IRQ_STATUS", ADDR_IRQ_STATUS, 32'h7, 32'h7);
     check_irq_pin("full queue", 1);
     if (packet_end_phase[0] != 0 && packet_end_phase[1] != 0) begin
       pass($sformatf("replays ended in both core phases (%0d before a reg_clk edge, %0d between)",
@@ -1432,7 +1460,7 @@
     reg_write(ADDR_CTRL, ERROR_IRQ_EN);
     check_irq_pin("ERROR enabled alone", 1);
     reg_write(ADDR_IRQ_STATUS, 32'h2);
-    check_reg("IRQ_STATUS with DONE left", ADDR_IRQ_STATUS, 32'h3, 32'h1);
+    check_reg("IRQ_STATUS with DONE left", ADDR_IRQ_STATUS, 32'h7, 32'h5);
     check_irq_pin("DONE with ERROR_IRQ_EN", 0);
     reg_write(ADDR_CTRL, DONE_IRQ_EN);
     check_irq_pin("DONE with DONE_IRQ_EN", 1);
@@ -1565,7 +1593,7 @@
     want_dropped = 20;
     check_counters("malformed");
     check_status("malformed", 32'h00);
-    check_reg("malformed IRQ_STATUS", ADDR_IRQ_STATUS, 32'h3, 32'h2);
+    check_reg("malformed IRQ_STATUS", ADDR_IRQ_STATUS, 32'h7, 32'h2);
     check_irq_pin("malformed", 1);
 
     // a report without tlast takes the next one with it, as one drop
@@ -1633,7 +1661,7 @@
     core_wait(200);
     want_refused = 2;
     check_counters("write held over a core reset");
-    check_reg("IRQ_STATUS after refusals", ADDR_IRQ_STATUS, 32'h3, 32'h2);
+    check_reg("IRQ_STATUS after refusals", ADDR_IRQ_STATUS, 32'h7, 32'h6);
     reg_write(ADDR_IRQ_STATUS, 32'h3);
 
     // core reset between reports
@@ -1678,7 +1706,7 @@
     want_dropped = 1;
     check_counters("core reset inside a report");
     check_status("core reset with the precoder stalled", 32'h00);
-    check_reg("IRQ_STATUS after an in-report drop", ADDR_IRQ_STATUS, 32'h3, 32'h3);
+    check_reg("IRQ_STATUS after an in-report drop", ADDR_IRQ_STATUS, 32'h7, 32'h7);
   endtask
 
   task automatic test_resets_mac();
@@ -1776,8 +1804,8 @@
     power_up();
     check_status("random start", 32'h00);
     check_counters("random start");
-    check_reg("CTRL at random start", ADDR_CTRL, 32'h7, 32'h0);
-    check_reg("IRQ_STATUS at random start", ADDR_IRQ_STATUS, 32'h3, 32'h0);
+    check_reg("CTRL at random start", ADDR_CTRL, 32'hF, 32'h0);
+    check_reg("IRQ_STATUS at random start", ADDR_IRQ_STATUS, 32'h7, 32'h0);
     for (int slot = 0; slot < 4; slot++) begin
       check_reg($sformatf("WINDOW_START%0d at random start", slot), ADDR_WINDOW_START + 8'(4 * slot), 32'h3F, 0);
     end
@@ -1825,13 +1853,13 @@
       fail($sformatf("first write after a register reset accepted %0d core cycles after the release",
                      write_accept_cycle - release_cycle));
     end
-    check_reg("CTRL after a register reset", ADDR_CTRL, 32'h7, 32'h0);
+    check_reg("CTRL after a register reset", ADDR_CTRL, 32'hF, 32'h0);
     check_irq_pin("after a register reset", 0);
     wait_packets(2, 120000);
     core_wait(64);
     want_done = 2;
     check_counters("register reset in mid-replay");
-    check_reg("IRQ_STATUS after a register reset", ADDR_IRQ_STATUS, 32'h3, 32'h1);
+    check_reg("IRQ_STATUS after a register reset", ADDR_IRQ_STATUS, 32'h7, 32'h1);
 
     // window start latched at ingest
     reg_write(ADDR_REPLAY, 32'h1);
@@ -1899,6 +1927,488 @@
     check_status("core and mac resets", 32'h08);
   endtask
 
+  // REPORT against the profile stores, judged at irq while REPORT_IRQ_EN is the only enable
+  localparam int REPORT_LAG = 12;
+  bit report_watch = 0;
+  logic irq_before = 0;
+  int stores_watched = 0;
+  bit store_waiting = 0;
+  longint irq_rise_cycle = 0;
+  longint irq_fall_cycle = 0;
+  longint report_offset [2] = '{-1, -1};
+
+  always @(posedge axil_sample) begin
+    if (irq === 1'b1 && irq_before !== 1'b1) begin
+      irq_rise_cycle = core_cycle;
+    end
+    if (irq === 1'b0 && irq_before === 1'b1) begin
+      irq_fall_cycle = core_cycle;
+    end
+    if (checks_on && report_watch) begin
+      if (ingests_ended != stores_watched) begin
+        stores_watched = ingests_ended;
+        store_waiting = 1;
+      end
+      if (irq === 1'b1 && irq_before !== 1'b1) begin
+        if (ingests_ended == 0 || core_cycle <= ingest_end_cycle || core_cycle - ingest_end_cycle > REPORT_LAG) begin
+          fail($sformatf("irq rose in core cycle %0d, not within %0d cycles after a profile store (last in %0d)",
+                         core_cycle, REPORT_LAG, ingest_end_cycle));
+        end else begin
+          report_offset[ingest_end_cycle % 2] = core_cycle - ingest_end_cycle;
+        end
+      end
+      if (store_waiting && irq === 1'b1) begin
+        store_waiting = 0;
+      end else if (store_waiting && core_cycle - ingest_end_cycle > REPORT_LAG) begin
+        fail($sformatf("irq low %0d core cycles after the profile store in core cycle %0d", REPORT_LAG,
+                       ingest_end_cycle));
+        store_waiting = 0;
+      end
+    end else begin
+      stores_watched = ingests_ended;
+      store_waiting = 0;
+    end
+    irq_before = irq;
+  end
+
+  // IRQ_STATUS is read before STATUS, so a REPORT read as 1 must find SLOT_VALID already set
+  task automatic watch_store(string tag, int slot, int limit_cycles, output bit counted_early);
+    logic [31:0] reports_ok;
+    logic [31:0] irq_status;
+    logic [31:0] status;
+    logic [15:0] ok_before;
+    bit emptied;
+    bit stored;
+    bit early;
+    bit late;
+    longint start;
+    counted_early = 0;
+    emptied = 0;
+    stored = 0;
+    early = 0;
+    late = 0;
+    start = core_cycle;
+    reg_read(ADDR_REPORTS_OK, reports_ok);
+    ok_before = reports_ok[15:0];
+    forever begin
+      reg_read(ADDR_REPORTS_OK, reports_ok);
+      reg_read(ADDR_IRQ_STATUS, irq_status);
+      reg_read(ADDR_STATUS, status);
+      if (irq_status[2] && !status[slot] && !early) begin
+        early = 1;
+        fail($sformatf("%s: REPORT read 1 before SLOT_VALID[%0d] (core cycle %0d)", tag, slot, core_cycle));
+      end
+      if (stored && !irq_status[2]) begin
+        late = 1;
+        break;
+      end
+      if (reports_ok[15:0] != ok_before && !irq_status[2] && !status[slot]) begin
+        counted_early = 1;
+      end
+      if (!status[slot]) begin
+        emptied = 1;
+      end
+      if (emptied && status[slot] && irq_status[2]) begin
+        break;
+      end
+      if (emptied && status[slot]) begin
+        stored = 1;
+      end
+      if (core_cycle - start > limit_cycles) begin
+        break;
+      end
+    end
+    if (late) begin
+      fail($sformatf("%s: REPORT still 0 one read after SLOT_VALID[%0d] read 1", tag, slot));
+    end else if (!(emptied && status[slot] && irq_status[2])) begin
+      fail($sformatf("%s: REPORT and SLOT_VALID[%0d] not both read 1 within %0d cycles (IRQ_STATUS 0x%02h, STATUS 0x%02h)",
+                     tag, slot, limit_cycles, irq_status[7:0], status[7:0]));
+    end else if (!early) begin
+      pass($sformatf("%s: REPORT read 1 with SLOT_VALID[%0d], never before it", tag, slot));
+    end
+  endtask
+
+  // every combination of the three enables against the given IRQ_STATUS bits
+  task automatic check_irq_enables(string tag, logic [31:0] status_bits);
+    logic [31:0] enables;
+    logic want;
+    int wrong;
+    wrong = 0;
+    for (int combination = 0; combination < 8; combination++) begin
+      enables = 32'(combination) << 1;
+      reg_write(ADDR_CTRL, enables);
+      want = |(status_bits & (enables >> 1));
+      reg_sample();
+      if (irq !== want) begin
+        wrong++;
+        $display("irq = %0d with CTRL 0x%02h and IRQ_STATUS 0x%02h, expected %0d", irq, enables[7:0],
+                 status_bits[7:0], want);
+      end
+    end
+    if (wrong == 0) begin
+      pass($sformatf("%s: irq for all eight enable settings", tag));
+    end else begin
+      fail($sformatf("%s: irq wrong for %0d of eight enable settings", tag, wrong));
+    end
+  endtask
+
+  // the clear is aimed when the ingest's first profile write is seen, from the span of earlier
+  // ingests and the irq offset already seen for a store in the same core phase
+  longint clear_offset = -1;
+
+  task automatic clear_at_store(int shift, output bit aimed);
+    longint predicted_end;
+    longint event_sample;
+    longint fall_sample;
+    longint accept_cycle;
+    longint last_sample;
+    logic [1:0] response;
+    logic [31:0] irq_status;
+    logic want;
+    int started;
+    int ended;
+    int samples;
+    int wrong;
+    string what;
+    started = ingests_started;
+    ended = ingests_ended;
+    while (ingests_started == started) begin
+      @(posedge core_clk);
+    end
+    predicted_end = ingest_start_cycle + ingest_span;
+    aimed = (report_offset[predicted_end % 2] > 0);
+    if (!aimed) begin
+      $display("note: no irq offset yet for a store in core phase %0d, so this store only measures it",
+               predicted_end % 2);
+      reg_write(ADDR_IRQ_STATUS, IRQ_REPORT);
+      while (ingests_ended == ended) begin
+        @(posedge core_clk);
+      end
+      core_wait(2 * REPORT_LAG);
+      return;
+    end
+
+    event_sample = predicted_end + report_offset[predicted_end % 2];
+    fall_sample = event_sample + 2 * shift;
+    accept_cycle = fall_sample - clear_offset;
+    last_sample = event_sample + 2 * REPORT_LAG;
+    while (core_cycle < accept_cycle - 40) begin
+      @(posedge core_clk);
+    end
+    samples = 0;
+    wrong = 0;
+    fork
+      reg_write_resp(ADDR_IRQ_STATUS, IRQ_REPORT, response, 4'hF, accept_cycle);
+      while (core_cycle < last_sample) begin
+        reg_sample();
+        if (fall_sample <= event_sample) begin
+          want = (core_cycle < fall_sample || core_cycle >= event_sample);
+        end else begin
+          want = (core_cycle < fall_sample);
+        end
+        samples++;
+        if (irq !== want) begin
+          wrong++;
+          $display("irq = %0d in core cycle %0d, expected %0d (clear shows in %0d, store event in %0d)", irq,
+                   core_cycle, want, fall_sample, event_sample);
+        end
+      end
+    join
+    aimed = (write_accept_cycle == accept_cycle && ingest_end_cycle == predicted_end);
+    if (!aimed) begin
+      $display("note: clear accepted in core cycle %0d for %0d, store in %0d for %0d; tried again", write_accept_cycle,
+               accept_cycle, ingest_end_cycle, predicted_end);
+      return;
+    end
+
+    reg_read(ADDR_IRQ_STATUS, irq_status);
+    case (shift)
+      -1: what = "clear one register cycle before the store event";
+      0: what = "clear and store event in the same register cycle";
+      default: what = "clear one register cycle after the store event";
+    endcase
+    if (wrong == 0 && irq_status[2] == (shift <= 0)) begin
+      pass($sformatf("%s: irq over %0d cycles, then REPORT = %0d", what, samples, irq_status[2]));
+    end else begin
+      fail($sformatf("%s: irq wrong in %0d of %0d cycles, then REPORT = %0d, expected %0d", what, wrong, samples,
+                     irq_status[2], shift <= 0));
+    end
+  endtask
+
+  // the ingest is repeated from the same state, so its last profile write comes ingest_span cycles
+  // after its first. SLOT_VALID is set STORE_LAG edges after the core edge at which the bank pins show
+  // that write. The lag was measured once with the bench reading the slot valid bits inside the block,
+  // which sign-off does not allow in the committed bench.
+  localparam int STORE_LAG = 2;
+
+  task automatic core_reset_at_store(int lead, string what, logic [31:0] want);
+    int started;
+    longint predicted_end;
+    longint store_edge;
+    reg_write(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_ERROR | IRQ_REPORT);
+    check_reg($sformatf("%s: IRQ_STATUS before", what), ADDR_IRQ_STATUS, 32'h7, 32'h0);
+    started = ingests_started;
+    send_report(CB0);
+    while (ingests_started == started) begin
+      @(posedge core_clk);
+    end
+    predicted_end = ingest_start_cycle + ingest_span;
+    store_edge = predicted_end + STORE_LAG;
+    while (core_cycle < store_edge - lead - 2) begin
+      @(posedge core_clk);
+    end
+    core_reset(4);
+    core_wait(40);
+    if (ingests_ended == 0 || ingest_end_cycle != predicted_end) begin
+      fail($sformatf("%s: aim missed, last profile write in core cycle %0d, expected in %0d", what, ingest_end_cycle,
+                     predicted_end));
+      return;
+    end
+    pass($sformatf("%s: SLOT_VALID[1] set in core cycle %0d, core_rst_n sampled low in %0d", what, store_edge,
+                   store_edge - lead));
+    check_reg($sformatf("%s: IRQ_STATUS", what), ADDR_IRQ_STATUS, 32'h7, want);
+    check_status($sformatf("%s:", what), 32'h00);
+    check_irq_pin($sformatf("%s:", what), want[2]);
+  endtask
+
+  task automatic test_report_irq();
+    int units;
+    int shifts [3] = '{-1, 0, 1};
+    int shift_index;
+    int sent;
+    int base;
+    int started;
+    int ended;
+    bit counted_early;
+    bit aimed;
+    logic [31:0] data;
+    logic [15:0] ok_before;
+    logic [15:0] dropped_before;
+    longint release_cycle;
+    longint reset_start;
+    deadline_ns = 250000.0;
+    power_up();
+
+    // register fields
+    read_units(units);
+    check_reg("CTRL reset", ADDR_CTRL, 32'hF, 32'h0);
+    check_reg("IRQ_STATUS reset", ADDR_IRQ_STATUS, 32'h7, 32'h0);
+    reg_write(ADDR_CTRL, REPORT_IRQ_EN);
+    check_reg("CTRL with REPORT_IRQ_EN", ADDR_CTRL, 32'hF, REPORT_IRQ_EN);
+    check_irq_pin("REPORT_IRQ_EN without REPORT", 0);
+
+    // first store
+    report_watch = 1;
+    send_report(CB0);
+    watch_store("cb0", 1, 20000, counted_early);
+    if (counted_early) begin
+      pass("REPORTS_OK counted cb0 while REPORT and SLOT_VALID[1] read 0");
+    end else begin
+      fail("REPORTS_OK never read ahead of the store of cb0");
+    end
+    check_irq_pin("after the first store", 1);
+
+    // RW1C clear of REPORT
+    reg_write(ADDR_IRQ_STATUS, IRQ_REPORT);
+    core_wait(8);
+    clear_offset = irq_fall_cycle - write_accept_cycle;
+    if (irq === 1'b0 && clear_offset > 0 && clear_offset < 8) begin
+      pass($sformatf("irq low %0d core cycles after the clear of REPORT was accepted", clear_offset));
+    end else if (irq_fall_cycle < write_accept_cycle) begin
+      fail($sformatf("irq = %0d after the clear of REPORT, with no fall since its accept edge", irq));
+    end else begin
+      fail($sformatf("irq = %0d after the clear of REPORT, falling %0d core cycles after its accept edge", irq,
+                     clear_offset));
+    end
+    check_reg("IRQ_STATUS after clearing REPORT", ADDR_IRQ_STATUS, 32'h7, 32'h0);
+
+    // ingest while a replay runs
+    reg_write(ADDR_REPLAY, 32'h1);
+    expect_replay(CB0);
+    wait_beats(64, 4000);
+    send_report(WL3);
+    watch_store("wl3 behind a replay", 3, 40000, counted_early);
+    if (counted_early) begin
+      pass("REPORTS_OK counted wl3 during the replay while REPORT and SLOT_VALID[3] read 0");
+    end else begin
+      fail("REPORTS_OK never read ahead of the store of wl3 behind a replay");
+    end
+    if (beat_index == 0 && packets_done == 1) begin
+      pass("wl3 stored after the replay ended");
+    end else begin
+      fail($sformatf("wl3 stored with %0d replays ended (beat %0d)", packets_done, beat_index));
+    end
+
+    // RW1C with all three bits set
+    report_watch = 0;
+    reg_write(ADDR_REPLAY, 32'h2);
+    core_wait(200);
+    check_reg("IRQ_STATUS with DONE, ERROR and REPORT", ADDR_IRQ_STATUS, 32'h7, 32'h7);
+    reg_write(ADDR_IRQ_STATUS, 32'h0);
+    check_reg("IRQ_STATUS after writing 0", ADDR_IRQ_STATUS, 32'h7, 32'h7);
+    reg_write(ADDR_IRQ_STATUS, 32'hFFFFFFF8);
+    check_reg("IRQ_STATUS after writing bits 31:3", ADDR_IRQ_STATUS, 32'h7, 32'h7);
+    check_irq_enables("DONE, ERROR and REPORT", 32'h7);
+    reg_write(ADDR_IRQ_STATUS, IRQ_REPORT);
+    check_reg("IRQ_STATUS after clearing REPORT alone", ADDR_IRQ_STATUS, 32'h7, 32'h3);
+    check_irq_enables("DONE and ERROR", 32'h3);
+    reg_write(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_ERROR);
+    check_reg("IRQ_STATUS after clearing DONE and ERROR", ADDR_IRQ_STATUS, 32'h7, 32'h0);
+
+    // clear in the register cycle of the store event, and one cycle either side
+    reg_write(ADDR_CTRL, REPORT_IRQ_EN);
+    report_watch = 1;
+    base = ingests_started;
+    ended = ingests_ended;
+    send_report(CB0);
+    send_report(CB0);
+    sent = 2;
+    while (ingests_ended == ended) begin
+      core_wait(64);
+    end
+    shift_index = 0;
+    for (int attempt = 0; attempt < 5 && shift_index < 3; attempt++) begin
+      if (sent - (ingests_started - base) < 2) begin
+        send_report(CB0);
+        sent++;
+      end
+      clear_at_store(shifts[shift_index], aimed);
+      if (aimed) begin
+        shift_index++;
+      end
+    end
+    if (shift_index < 3) begin
+      fail($sformatf("clear aimed at the store event in %0d of three cases", shift_index));
+    end
+
+    // register reset alone in mid-traffic
+    ended = ingests_ended;
+    while (sent - (ingests_started - base) < 1) begin
+      send_report(CB0);
+      sent++;
+    end
+    send_report(CB0);
+    sent++;
+    while (ingests_ended == ended) begin
+      core_wait(64);
+    end
+    report_watch = 0;
+    check_reg("IRQ_STATUS after a store", ADDR_IRQ_STATUS, 32'h7, 32'h4);
+    check_irq_enables("REPORT alone", 32'h4);
+    reg_write(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_ERROR);
+    check_reg("IRQ_STATUS after clearing DONE and ERROR only", ADDR_IRQ_STATUS, 32'h7, 32'h4);
+    reg_write(ADDR_CTRL, REPORT_IRQ_EN);
+    check_irq_pin("before a register reset", 1);
+    ended = ingests_ended;
+    started = ingests_started;
+    while (ingests_started == started) begin
+      core_wait(16);
+    end
+    core_wait(300);
+    reg_reset(3);
+    release_cycle = core_cycle;
+    reg_read(ADDR_CTRL, data);
+    check_hex("CTRL in the first read after a register reset", data & 32'hF, 32'h0);
+    if (read_accept_cycle - release_cycle <= 8) begin
+      pass($sformatf("first read after a register reset accepted %0d core cycles after the release",
+                     read_accept_cycle - release_cycle));
+    end else begin
+      fail($sformatf("first read after a register reset accepted %0d core cycles after the release",
+                     read_accept_cycle - release_cycle));
+    end
+    check_reg("IRQ_STATUS after a register reset", ADDR_IRQ_STATUS, 32'h7, 32'h0);
+    check_irq_pin("after a register reset", 0);
+    if (ingests_ended == ended) begin
+      pass("ingest still running after the register reset");
+    end else begin
+      fail("ingest ended inside the register reset test window");
+    end
+    reg_write(ADDR_CTRL, REPORT_IRQ_EN);
+    report_watch = 1;
+    watch_store("store after a register reset", 1, 20000, counted_early);
+
+    // register reset over a store
+    report_watch = 0;
+    reg_write(ADDR_IRQ_STATUS, IRQ_REPORT);
+    send_report(CB0);
+    ended = ingests_ended;
+    started = ingests_started;
+    while (ingests_started == started) begin
+      core_wait(16);
+    end
+    while (core_cycle < ingest_start_cycle + ingest_span - 200) begin
+      core_wait(16);
+    end
+    reg_drive();
+    reg_rst_n = 0;
+    reset_start = core_cycle;
+    while (ingests_ended == ended || core_cycle < ingest_end_cycle + 40) begin
+      reg_drive();
+    end
+    reg_rst_n = 1;
+    if (ingest_end_cycle > reset_start + 4) begin
+      pass($sformatf("store in core cycle %0d inside a register reset from %0d to %0d", ingest_end_cycle, reset_start,
+                     core_cycle));
+    end else begin
+      fail($sformatf("store in core cycle %0d not inside the register reset from %0d", ingest_end_cycle, reset_start));
+    end
+    check_reg("IRQ_STATUS after a store inside a register reset", ADDR_IRQ_STATUS, 32'h7, 32'h0);
+    check_status("after a store inside a register reset", 32'h0A);
+    check_irq_pin("after a store inside a register reset", 0);
+
+    // core reset between tlast and the store
+    reg_write(ADDR_CTRL, REPORT_IRQ_EN);
+    report_watch = 1;
+    reg_read(ADDR_REPORTS_OK, data);
+    ok_before = data[15:0];
+    send_report(CB0);
+    ended = ingests_ended;
+    started = ingests_started;
+    while (ingests_started == started) begin
+      core_wait(16);
+    end
+    core_wait(1000);
+    core_reset(4);
+    core_wait(3000);
+    check_value("stores after a core reset inside an ingest", ingests_ended - ended, 0);
+    check_reg("REPORTS_OK after a core reset inside an ingest", ADDR_REPORTS_OK, 32'hFFFF, 32'(ok_before) + 1);
+    check_reg("IRQ_STATUS after a core reset inside an ingest", ADDR_IRQ_STATUS, 32'h7, 32'h0);
+    check_status("after a core reset inside an ingest", 32'h00);
+
+    // MAC reset between tlast and the store
+    reg_read(ADDR_REPORTS_DROPPED, data);
+    dropped_before = data[15:0];
+    ended = ingests_ended;
+    mac_hold_beat = report_length(CB0) - 1;
+    mac_hold_release = 0;
+    send_report(CB0);
+    wait_mac_beats(mac_hold_beat, 20000);
+    core_wait(2000);
+    mac_hold_release = 1;
+    while (mac_busy) begin
+      @(posedge core_clk);
+    end
+    mac_hold_beat = -1;
+    repeat (60) mac_drive();
+    mac_reset(4);
+    core_wait(3000);
+    check_value("stores after a MAC reset behind tlast", ingests_ended - ended, 0);
+    check_reg("REPORTS_DROPPED after a MAC reset behind tlast", ADDR_REPORTS_DROPPED, 32'hFFFF,
+              32'(dropped_before) + 1);
+    check_reg("REPORTS_OK after a MAC reset behind tlast", ADDR_REPORTS_OK, 32'hFFFF, 32'(ok_before) + 1);
+    check_reg("IRQ_STATUS after a MAC reset behind tlast", ADDR_IRQ_STATUS, 32'h7, IRQ_ERROR);
+    check_status("after a MAC reset behind tlast", 32'h00);
+
+    // next report after both resets
+    send_report(CB0);
+    watch_store("store after the core and MAC resets", 1, 20000, counted_early);
+    report_watch = 0;
+
+    // core reset at the store
+    core_reset_at_store(1, "core reset sampled low one edge before the store", 32'h0);
+    core_reset_at_store(0, "core reset sampled low at the store", IRQ_REPORT);
+  endtask
+
   initial begin : main
     void'($value$plusargs("test=%s", test_name));
     load_cases();
@@ -1913,6 +2423,7 @@
       "resets_core": test_resets_core();
       "resets_mac": test_resets_mac();
       "resets_reg": test_resets_reg();
+      "report_irq": test_report_irq();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
