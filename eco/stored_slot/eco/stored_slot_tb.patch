--- a/tb/bfr_tb.sv
+++ b/tb/bfr_tb.sv
@@ -1140,7 +1140,7 @@
   task automatic read_units(output int units);
     logic [31:0] id;
     reg_read(ADDR_ID, id);
-    check_hex("ID identifier and version", id & 32'hFFFFFF00, 32'h42460200);
+    check_hex("ID identifier and version", id & 32'hFFFFFF00, 32'h42460300);
     units = id[7:0];
     if (units >= 2 && units <= 6) begin
       pass($sformatf("butterfly units %0d within 2 to 6", units));
@@ -1346,7 +1346,7 @@
 
     // register map
     read_units(units);
-    check_reg("ID at 0x02", 8'h02, 32'hFFFFFFFF, 32'h42460200 | units);
+    check_reg("ID at 0x02", 8'h02, 32'hFFFFFFFF, 32'h42460300 | units);
     check_status("idle", 32'h00);
     check_reg("CTRL reset", ADDR_CTRL, 32'hF, 32'h0);
     reg_write(ADDR_CTRL, 32'hFFFFFFFF);
@@ -1366,7 +1366,7 @@
                 32'h20 + 32'(slot * 13));
     end
     reg_write(ADDR_ID, 32'h0);
-    check_reg("ID after a write", ADDR_ID, 32'hFFFFFFFF, 32'h42460200 | units);
+    check_reg("ID after a write", ADDR_ID, 32'hFFFFFFFF, 32'h42460300 | units);
     reg_write(ADDR_STATUS, 32'hFF);
     check_status("after a write", 32'h00);
     reg_write(ADDR_REPORTS_OK, 32'hFFFF);
@@ -1804,6 +1804,7 @@
     power_up();
     check_status("random start", 32'h00);
     check_counters("random start");
+    check_reg("STORED_SLOT at random start", ADDR_STATUS, 32'h300, 32'h0);
     check_reg("CTRL at random start", ADDR_CTRL, 32'hF, 32'h0);
     check_reg("IRQ_STATUS at random start", ADDR_IRQ_STATUS, 32'h7, 32'h0);
     for (int slot = 0; slot < 4; slot++) begin
@@ -2355,6 +2356,7 @@
     check_reg("IRQ_STATUS after a store inside a register reset", ADDR_IRQ_STATUS, 32'h7, 32'h0);
     check_status("after a store inside a register reset", 32'h0A);
     check_irq_pin("after a store inside a register reset", 0);
+    check_reg("STORED_SLOT after a store inside a register reset", ADDR_STATUS, 32'h300, 32'h0);
 
     // core reset between tlast and the store
     reg_write(ADDR_CTRL, REPORT_IRQ_EN);
@@ -2409,6 +2411,265 @@
     core_reset_at_store(0, "core reset sampled low at the store", IRQ_REPORT);
   endtask
 
+  // STORED_SLOT against the profile stores
+  // A STATUS read accepted at reg_clk edge e must show the new slot valid once e is past the store
+  // edge t, and the new slot in STORED_SLOT once e is past REPORT's edge. The port takes a read in
+  // every second reg_clk cycle only, so the reads around one store fall on one of two alignments,
+  // and each phase is judged with both.
+  localparam logic [31:0] STORED_SLOT = 32'h300;
+  localparam int SLOT_CASE [4] = '{WL0, CB0, WL2, WL3};
+
+  int reg_edge_parity = -1;
+  longint stream_edge [$];
+  logic [31:0] stream_value [$];
+  int stored_previous = 0;
+  int stored_phase_seen [4][2];
+  int stream_alignment_seen [2][2];
+
+  always @(posedge axil_clk) begin
+    reg_edge_parity = int'(core_cycle % 2);
+  end
+
+  function automatic bit is_reg_edge(longint edge_number);
+    return reg_edge_parity >= 0 && int'(edge_number % 2) == reg_edge_parity;
+  endfunction
+
+  // reads of one address held back to back, the first accepted at first_edge
+  task automatic read_stream(logic [7:0] address, longint first_edge, longint last_edge);
+    bit waiting;
+    stream_edge.delete();
+    stream_value.delete();
+    master_acquire();
+    reg_drive();
+    while (core_cycle + 2 < first_edge) begin
+      reg_drive();
+    end
+    axil_araddr = address;
+    master_arvalid = 1;
+    waiting = 0;
+    forever begin
+      reg_sample();
+      if (waiting && axil_rvalid) begin
+        stream_value.push_back(axil_rdata);
+        waiting = 0;
+      end
+      if (master_arvalid && axil_arready) begin
+        stream_edge.push_back(core_cycle + 1);
+        waiting = 1;
+      end
+      reg_drive();
+      if (stream_edge.size() != 0 && stream_edge[$] + 4 > last_edge) begin
+        master_arvalid = 0;
+      end
+      if (!master_arvalid && !waiting) begin
+        break;
+      end
+    end
+    master_busy = 0;
+  endtask
+
+  // started and ended are the bench's ingest counts once this store's ingest has started and ended.
+  // They differ by the ingests that core resets have cut.
+  task automatic stored_watch(string tag, int slot, int started, int ended, bit report_set);
+    longint start;
+    longint predicted_end;
+    longint store_edge;
+    longint report_edge;
+    longint first_edge;
+    logic [31:0] value;
+    string offsets;
+    string valid_bits;
+    string slots;
+    int phase;
+    int alignment;
+    int wrong;
+    start = core_cycle;
+    while (ingests_started < started && core_cycle - start < 40000) begin
+      @(posedge core_clk);
+    end
+    if (ingests_started != started) begin
+      fail($sformatf("%s: ingest %0d into slot %0d started within 40000 core cycles (%0d started)", tag, started, slot,
+                     ingests_started));
+      return;
+    end
+
+    predicted_end = ingest_start_cycle + ingest_span;
+    store_edge = predicted_end + STORE_LAG;
+    report_edge = is_reg_edge(store_edge + 2) ? store_edge + 2 : store_edge + 3;
+    phase = int'(report_edge - store_edge - 2);
+    alignment = (stream_alignment_seen[phase][0] > stream_alignment_seen[phase][1]) ? 1 : 0;
+    first_edge = report_edge - 8 + 2 * alignment;
+    if (core_cycle + 40 > first_edge) begin
+      fail($sformatf("%s: store into slot %0d seen too late to aim the reads", tag, slot));
+      return;
+    end
+    while (core_cycle < first_edge - 20) begin
+      @(posedge core_clk);
+    end
+    read_stream(ADDR_STATUS, first_edge, report_edge + 4 + 2 * alignment);
+    while (ingests_ended < ended && core_cycle - start < 40000) begin
+      @(posedge core_clk);
+    end
+    if (ingests_ended != ended || ingest_end_cycle != predicted_end) begin
+      fail($sformatf("%s: aim missed, last profile write in core cycle %0d, expected in %0d", tag, ingest_end_cycle,
+                     predicted_end));
+      return;
+    end
+    if (stream_edge.size() == 0 || stream_edge[0] != first_edge || stream_value.size() != stream_edge.size()) begin
+      fail($sformatf("%s: STATUS reads accepted from core edge %0d, aimed at %0d", tag,
+                     (stream_edge.size() != 0) ? stream_edge[0] : -1, first_edge));
+      return;
+    end
+
+    wrong = 0;
+    offsets = "";
+    valid_bits = "";
+    slots = "";
+    foreach (stream_edge[i]) begin
+      int want_slot;
+      bit want_valid;
+      value = stream_value[i];
+      want_slot = (stream_edge[i] > report_edge) ? slot : stored_previous;
+      want_valid = (stream_edge[i] > store_edge);
+      if (value[9:8] !== 2'(want_slot) || value[slot] !== want_valid) begin
+        wrong++;
+      end
+      offsets = {offsets, $sformatf(" %s%0d", (stream_edge[i] < store_edge) ? "-" : "+",
+                                    (stream_edge[i] < store_edge) ? store_edge - stream_edge[i] : stream_edge[i] - store_edge)};
+      valid_bits = {valid_bits, $sformatf(" %0d", value[slot])};
+      slots = {slots, $sformatf(" %0d", value[9:8])};
+    end
+    if (wrong == 0) begin
+      pass($sformatf("%s: STATUS at t%s, REPORT at t + %0d, gives SLOT_VALID[%0d]%s and STORED_SLOT%s", tag, offsets,
+                     2 + phase, slot, valid_bits, slots));
+    end else begin
+      fail($sformatf("%s: STATUS at t%s, REPORT at t + %0d, gives SLOT_VALID[%0d]%s and STORED_SLOT%s, %0d read%s wrong",
+                     tag, offsets, 2 + phase, slot, valid_bits, slots, wrong, (wrong == 1) ? "" : "s"));
+    end
+    // the monitor stamps a rise of irq one core cycle after the reg_clk edge that set it
+    if (!report_set && irq_rise_cycle - 1 == report_edge) begin
+      pass($sformatf("%s: irq set at t + %0d", tag, 2 + phase));
+    end else if (!report_set) begin
+      fail($sformatf("%s: irq set at t + %0d, expected t + %0d", tag, irq_rise_cycle - 1 - store_edge, 2 + phase));
+    end
+    check_reg($sformatf("%s: STORED_SLOT after the store", tag), ADDR_STATUS, STORED_SLOT, 32'(slot) << 8);
+    stored_phase_seen[slot][phase]++;
+    stream_alignment_seen[phase][alignment]++;
+    stored_previous = slot;
+  endtask
+
+  task automatic stored_single(string tag, int slot, bit report_set = 0);
+    int started;
+    int ended;
+    started = ingests_started;
+    ended = ingests_ended;
+    send_report(SLOT_CASE[slot]);
+    stored_watch(tag, slot, started + 1, ended + 1, report_set);
+  endtask
+
+  // two stores one ingest apart, behind a replay that holds the transform until both ingests wait
+  // The transform ends a replay a fixed number of cycles after the precoder takes beats again, so
+  // the precoder stalls each replay near its end, long enough to fill the egress, and releases it in
+  // alternate core phases. This puts the stores of successive pairs in opposite phases.
+  localparam int HOLD_BEAT = REPLAY_BEATS - 1024;
+  localparam int HOLD_CYCLES = 400;
+  int pairs_stored = 0;
+  bit pair_queued = 0;
+
+  task automatic hold_replay_end(bit release_phase);
+    longint stall_start;
+    while (beat_index < HOLD_BEAT) begin
+      @(negedge core_clk);
+    end
+    pc_stall = 1;
+    stall_start = core_cycle;
+    while (!pair_queued || core_cycle - stall_start < HOLD_CYCLES || enable_seen != release_phase) begin
+      @(negedge core_clk);
+    end
+    pc_stall = 0;
+  endtask
+
+  task automatic stored_pair(int holder, int first, int second, bit keep_report = 0);
+    logic [31:0] data;
+    int started;
+    int ended;
+    reg_read(ADDR_REPORTS_OK, data);
+    started = ingests_started;
+    ended = ingests_ended;
+    reg_write(ADDR_REPLAY, 32'(holder));
+    expect_replay(SLOT_CASE[holder]);
+    send_report(SLOT_CASE[first]);
+    send_report(SLOT_CASE[second]);
+    pair_queued = 0;
+    fork
+      hold_replay_end(pairs_stored[0]);
+    join_none
+    pairs_stored++;
+    poll_reg($sformatf("slots %0d and %0d queued behind a replay of slot %0d", first, second, holder), ADDR_REPORTS_OK,
+             32'hFFFF, (data + 2) & 32'hFFFF, 40000);
+    pair_queued = 1;
+    stored_watch($sformatf("slot %0d behind a replay", first), first, started + 1, ended + 1, 0);
+    reg_write(ADDR_IRQ_STATUS, IRQ_REPORT);
+    stored_watch($sformatf("slot %0d one ingest after slot %0d", second, first), second, started + 2, ended + 2, 0);
+    if (!keep_report) begin
+      reg_write(ADDR_IRQ_STATUS, IRQ_REPORT);
+    end
+  endtask
+
+  task automatic test_stored_slot();
+    deadline_ns = $realtime + 200000.0;
+    reg_write(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_ERROR | IRQ_REPORT);
+    reg_write(ADDR_CTRL, REPORT_IRQ_EN);
+    for (int slot = 0; slot < 4; slot++) begin
+      set_window(slot, case_n0[SLOT_CASE[slot]]);
+    end
+
+    // the last store of the report interrupt test was into slot 1
+    check_reg("STORED_SLOT before", ADDR_STATUS, STORED_SLOT, 32'h100);
+    stored_previous = 1;
+    stored_single("first store into slot 3", 3);
+    reg_write(ADDR_IRQ_STATUS, IRQ_REPORT);
+
+    // stores one ingest apart, in both phases
+    stored_pair(3, 0, 1);
+    stored_pair(3, 0, 1);
+    stored_pair(0, 2, 3);
+    stored_pair(0, 2, 3, 1);
+
+    // core reset, then a store while REPORT is still 1
+    core_reset(4);
+    core_wait(16);
+    check_reg("STORED_SLOT and SLOT_VALID after a core reset", ADDR_STATUS, STORED_SLOT | 32'hF, 32'h300);
+    check_reg("REPORT after a core reset", ADDR_IRQ_STATUS, IRQ_REPORT, IRQ_REPORT);
+    stored_single("store into slot 1 after a core reset, REPORT still 1", 1, 1);
+
+    // register reset, then a store
+    reg_reset(3);
+    check_reg("STORED_SLOT and SLOT_VALID after a register reset", ADDR_STATUS, STORED_SLOT | 32'hF, 32'h002);
+    stored_previous = 0;
+    reg_write(ADDR_CTRL, REPORT_IRQ_EN);
+    set_window(2, case_n0[WL2]);
+    stored_single("store into slot 2 after a register reset", 2);
+
+    // coverage of slots, phases and read edges
+    for (int slot = 0; slot < 4; slot++) begin
+      if (stored_phase_seen[slot][0] != 0 && stored_phase_seen[slot][1] != 0) begin
+        pass($sformatf("STORED_SLOT judged after stores into slot %0d in both reg_clk phases", slot));
+      end else begin
+        fail($sformatf("STORED_SLOT judged after stores into slot %0d with REPORT at t + 2 and t + 3: %0d and %0d times",
+                       slot, stored_phase_seen[slot][0], stored_phase_seen[slot][1]));
+      end
+    end
+    for (int phase = 0; phase < 2; phase++) begin
+      if (stream_alignment_seen[phase][0] != 0 && stream_alignment_seen[phase][1] != 0) begin
+        pass($sformatf("STATUS read at every reg_clk edge from REPORT's edge - 8 to + 6 with REPORT at t + %0d", 2 + phase));
+      end else begin
+        fail($sformatf("STATUS reads with REPORT at t + %0d on one alignment only (%0d and %0d stores)", 2 + phase,
+                       stream_alignment_seen[phase][0], stream_alignment_seen[phase][1]));
+      end
+    end
+  endtask
+
   initial begin : main
     void'($value$plusargs("test=%s", test_name));
     load_cases();
@@ -2423,7 +2684,10 @@
       "resets_core": test_resets_core();
       "resets_mac": test_resets_mac();
       "resets_reg": test_resets_reg();
-      "report_irq": test_report_irq();
+      "report_irq": begin
+        test_report_irq();
+        test_stored_slot();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
