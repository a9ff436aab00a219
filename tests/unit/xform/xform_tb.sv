module xform_tb #(
  parameter int UNITS = 3
);

  logic         clk;
  logic         rst_n;
  logic         fe_rst_n;

  logic         ct_wr_valid;
  logic         ct_wr_ready;
  logic [5:0]   ct_wr_index;
  logic [511:0] ct_wr_matrix;
  logic [1:0]   ct_wr_slot;
  logic         ct_wr_last;
  logic         ct_wr_abort;
  logic         ct_free;
  logic         ct_report_done;

  logic         auto_replay;
  logic [23:0]  window_start;
  logic         replay_cmd_valid;
  logic [1:0]   replay_cmd_slot;
  logic         replay_queue_full;
  logic [3:0]   slot_valid;
  logic         busy;
  logic         ev_replay_done;
  logic         ev_replay_refused;

  logic [63:0]  pc_axis_tdata;
  logic [15:0]  pc_axis_tuser;
  logic         pc_axis_tlast;
  logic         pc_axis_tvalid;
  logic         pc_axis_tready;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  bfr_transform #(
    .BFLY_UNITS (UNITS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .fe_rst_n         (fe_rst_n),
    .test_en          (1'b0),
    .ct_wr_valid      (ct_wr_valid),
    .ct_wr_ready      (ct_wr_ready),
    .ct_wr_index      (ct_wr_index),
    .ct_wr_matrix     (ct_wr_matrix),
    .ct_wr_slot       (ct_wr_slot),
    .ct_wr_last       (ct_wr_last),
    .ct_wr_abort      (ct_wr_abort),
    .ct_free          (ct_free),
    .ct_report_done   (ct_report_done),
    .auto_replay      (auto_replay),
    .window_start     (window_start),
    .replay_cmd_valid (replay_cmd_valid),
    .replay_cmd_slot  (replay_cmd_slot),
    .replay_queue_full(replay_queue_full),
    .slot_valid       (slot_valid),
    .busy             (busy),
    .ev_replay_done   (ev_replay_done),
    .ev_replay_refused(ev_replay_refused),
    .pc_axis_tdata    (pc_axis_tdata),
    .pc_axis_tuser    (pc_axis_tuser),
    .pc_axis_tlast    (pc_axis_tlast),
    .pc_axis_tvalid   (pc_axis_tvalid),
    .pc_axis_tready   (pc_axis_tready)
  );

  int hazards;

  unit_hazard_check #(
    .UNITS (UNITS)
  ) u_hazard_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .load_valid(dut.load_valid),
    .load_half (dut.load_half),
    .load_index(dut.load_index),
    .bf_valid  (dut.bf_valid),
    .bf_half   (dut.bf_half),
    .bf_stage  (dut.bf_stage),
    .bf_index  (dut.bf_index),
    .cb_valid  (dut.cb_valid),
    .cb_index  (dut.cb_index),
    .rd_valid  (dut.rd_valid),
    .rd_half   (dut.rd_half),
    .rd_index  (dut.rd_index),
    .hazards   (hazards)
  );

  // case data
  logic [511:0] aligned [2][64];
  logic [63:0]  taps [2][256];
  logic [83:0]  expected [2][8192];
  int           case_slot [2];
  int           case_n0 [2];

  logic [511:0] aligned_file [64];
  logic [63:0]  taps_file [256];
  logic [83:0]  expected_file [8192];

  initial begin
    string directory;
    for (int index = 0; index < 2; index++) begin
      string name;
      name = (index == 0) ? "a" : "b";
      if (!$value$plusargs({"dir_", name, "=%s"}, directory)
          || !$value$plusargs({"slot_", name, "=%d"}, case_slot[index])
          || !$value$plusargs({"n0_", name, "=%d"}, case_n0[index])) begin
        $fatal(1, "missing plusargs for case %s", name);
      end
      aligned_file[63]   = 'x;
      taps_file[255]     = 'x;
      expected_file[8191] = 'x;
      $readmemh({directory, "/aligned.hex"}, aligned_file);
      $readmemh({directory, "/taps.hex"}, taps_file);
      $readmemh({directory, "/expect.hex"}, expected_file);
      aligned[index]  = aligned_file;
      taps[index]     = taps_file;
      expected[index] = expected_file;
      if ($isunknown(aligned[index][63]) || $isunknown(taps[index][255])
          || $isunknown(expected[index][8191])) begin
        $fatal(1, "case files in %s are incomplete", directory);
      end
    end
    if ($test$plusargs("corrupt")) begin
      aligned[0][5][100] = ~aligned[0][5][100];
    end
  end

  // cycle count and errors
  longint cycle;
  int     errors;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // precoder stream check
  logic [83:0] expected_beats [$];
  int          beats_seen;
  int          replays_done;
  int          replays_refused;
  logic        held_valid;
  logic [80:0] held_beat;
  int          ready_percent;
  int          long_stall;

  logic rst_n_seen;
  int   reset_edges;

  always @(posedge clk) begin
    rst_n_seen  <= rst_n;
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  always @(posedge clk) begin
    if (rst_n_seen && $isunknown({ct_wr_ready, ct_free, ct_report_done, replay_queue_full, slot_valid, busy,
                                  ev_replay_done, ev_replay_refused, pc_axis_tvalid})) begin
      fail("control output unknown after reset");
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && (!pc_axis_tvalid || {pc_axis_tlast, pc_axis_tuser, pc_axis_tdata} !== held_beat)) begin
        fail("pc_axis changed while tvalid was high and tready low");
      end
      held_valid <= pc_axis_tvalid & ~pc_axis_tready;
      held_beat  <= {pc_axis_tlast, pc_axis_tuser, pc_axis_tdata};
      if (pc_axis_tvalid && pc_axis_tready) begin
        if (expected_beats.size() == 0) begin
          fail($sformatf("unexpected beat tuser %h", pc_axis_tuser));
        end else begin
          logic [83:0] want;
          want = expected_beats.pop_front();
          if ({3'b000, pc_axis_tlast, pc_axis_tuser, pc_axis_tdata} !== want) begin
            fail($sformatf("beat %0d: got %h %h %h, expected %h", beats_seen, pc_axis_tlast,
                           pc_axis_tuser, pc_axis_tdata, want));
          end
        end
        beats_seen++;
      end
      if (ev_replay_done) begin
        replays_done++;
      end
      if (ev_replay_refused) begin
        replays_refused++;
      end
    end else begin
      held_valid <= 1'b0;
      if (pc_axis_tvalid && reset_edges > 0) begin
        fail("pc_axis_tvalid high in reset");
      end
    end
  end

  always @(negedge clk) begin
    if (long_stall > 0) begin
      long_stall--;
      pc_axis_tready <= 1'b0;
    end else if (ready_percent < 100 && $urandom_range(0, 999) == 0) begin
      long_stall     = $urandom_range(50, 400);
      pc_axis_tready <= 1'b0;
    end else begin
      pc_axis_tready <= ($urandom_range(0, 99) < ready_percent);
    end
  end

  function automatic void expect_replay(input int index);
    for (int beat = 0; beat < 8192; beat++) begin
      expected_beats.push_back(expected[index][beat]);
    end
  endfunction

  // job timing
  longint job_begin;
  longint ingest_cycles [$];
  longint replay_cycles [$];
  longint done_at [$];
  logic [1:0] last_state;

  longint stall_cycles;
  longint period_count;

  always @(posedge clk) begin
    if (dut.u_xform_ctrl.dl_stall && dut.u_xform_ctrl.dl_run) stall_cycles++;
    if (dut.u_xform_ctrl.period_start) period_count++;
  end

  always @(posedge clk) begin
    logic [1:0] state;
    state = dut.u_xform_ctrl.job_state;
    if (rst_n_seen && state != last_state) begin
      if (last_state == 2'd1) begin
        ingest_cycles.push_back(cycle - job_begin);
      end
      if (last_state == 2'd2) begin
        replay_cycles.push_back(cycle - job_begin);
      end
      job_begin = cycle;
    end
    last_state <= state;
    if (ev_replay_done) begin
      done_at.push_back(cycle);
    end
  end

  // profile bank check
  function automatic logic [63:0] profile_word(input int slot, input int addr);
    case (slot)
      0: return dut.u_profile_store.g_bank[0].u_bank.u_macro.mem[addr];
      1: return dut.u_profile_store.g_bank[1].u_bank.u_macro.mem[addr];
      2: return dut.u_profile_store.g_bank[2].u_bank.u_macro.mem[addr];
      default: return dut.u_profile_store.g_bank[3].u_bank.u_macro.mem[addr];
    endcase
  endfunction

  task automatic check_profile(input int index);
    int mismatches = 0;
    for (int addr = 0; addr < 256; addr++) begin
      logic [63:0] word;
      word = profile_word(case_slot[index], addr);
      if (word !== taps[index][addr]) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("slot %0d word %0d: got %h, expected %h", case_slot[index], addr,
                         word, taps[index][addr]));
        end
      end
    end
    $display("profile of slot %0d: %0d of 256 words differ", case_slot[index], mismatches);
  endtask

  // drivers
  int  coincident_slot = -1;
  int  coincidences;

  always @(posedge clk) begin
    if (dut.job_valid && replay_cmd_valid) begin
      coincidences++;
    end
  end

  task automatic send_tone(input int index, input int tone, input logic abort);
    ct_wr_valid  <= 1'b1;
    ct_wr_index  <= 6'(tone);
    ct_wr_matrix <= aligned[index][tone];
    ct_wr_slot   <= 2'(case_slot[index]);
    ct_wr_last   <= (tone == 63) && !abort;
    ct_wr_abort  <= abort;
    #1;
    while (!ct_wr_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    ct_wr_valid <= 1'b0;
    if (tone == 63 && coincident_slot >= 0) begin
      replay_cmd_valid <= 1'b1;
      replay_cmd_slot  <= 2'(coincident_slot);
      @(negedge clk);
      replay_cmd_valid <= 1'b0;
      coincident_slot = -1;
    end
    ct_wr_abort <= 1'b0;
  endtask

  task automatic send_report(input int index, input int tones, input logic abort, input int gap);
    while (!ct_free) begin
      @(negedge clk);
    end
    for (int tone = 0; tone < tones; tone++) begin
      send_tone(index, tone, 1'b0);
      repeat ($urandom_range(0, gap)) @(negedge clk);
    end
    if (abort) begin
      send_tone(index, 0, 1'b1);
    end
  endtask

  task automatic replay_command(input int slot);
    while (replay_queue_full) begin
      @(negedge clk);
    end
    replay_cmd_valid <= 1'b1;
    replay_cmd_slot  <= 2'(slot);
    @(negedge clk);
    replay_cmd_valid <= 1'b0;
    @(negedge clk);
  endtask

  task automatic wait_idle(input longint limit);
    longint start = cycle;
    @(negedge clk);
    while (busy || expected_beats.size() != 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("time-out with %0d beats outstanding", expected_beats.size()));
        return;
      end
      @(negedge clk);
    end
    repeat (2) @(negedge clk);
  endtask

  task automatic reset_all();
    rst_n    <= 1'b0;
    fe_rst_n <= 1'b0;
    repeat (4) @(negedge clk);
    rst_n    <= 1'b1;
    fe_rst_n <= 1'b1;
    @(negedge clk);
  endtask

  function automatic int free_slot();
    for (int slot = 0; slot < 4; slot++) begin
      if (slot != case_slot[0] && slot != case_slot[1]) begin
        return slot;
      end
    end
    return 3;
  endfunction

  // tests
  initial begin
    string test_name;
    rst_n            = 1'b0;
    fe_rst_n         = 1'b0;
    rst_n_seen       = 1'b0;
    reset_edges      = 0;
    errors           = 0;
    cycle            = 0;
    ready_percent    = 70;
    long_stall       = 0;
    ct_wr_valid      = 1'b0;
    ct_wr_abort      = 1'b0;
    ct_wr_last       = 1'b0;
    ct_wr_index      = '0;
    ct_wr_matrix     = '0;
    ct_wr_slot       = '0;
    replay_cmd_valid = 1'b0;
    replay_cmd_slot  = '0;
    auto_replay      = 1'b1;
    pc_axis_tready   = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "main";
    end
    void'($value$plusargs("ready=%d", ready_percent));
    @(negedge clk);
    window_start = '0;
    for (int index = 0; index < 2; index++) begin
      window_start[6*case_slot[index] +: 6] = 6'(case_n0[index]);
    end
    reset_all();

    if (test_name == "throughput") begin
      // four segments back to back with auto-replay and no back-pressure
      ready_percent = 100;
      fork
        begin
          for (int report = 0; report < 4; report++) begin
            expect_replay(report % 2);
            send_report(report % 2, 64, 1'b0, 0);
          end
        end
      join
      wait_idle(200000);
      for (int job = 0; job < ingest_cycles.size(); job++) begin
        $display("ingest %0d: %0d cycles", job, ingest_cycles[job]);
      end
      for (int job = 0; job < replay_cycles.size(); job++) begin
        $display("replay %0d: %0d cycles", job, replay_cycles[job]);
      end
      $display("replay periods %0d, drain stall cycles %0d", period_count, stall_cycles);
      if (done_at.size() == 4) begin
        $display("segment cycles: %0d", done_at[3] - done_at[2]);
      end else begin
        fail($sformatf("%0d replays done, expected 4", done_at.size()));
      end
    end else begin
      int invalid_slot;
      invalid_slot = free_slot();

      // ingest with auto-replay under back-pressure
      expect_replay(0);
      send_report(0, 64, 1'b0, 3);
      wait_idle(400000);
      check_profile(0);
      if (replays_done != 1) fail("auto-replay did not finish");

      // replay commands during an ingest, one of them for a slot that is not valid
      auto_replay = 1'b0;
      coincident_slot = case_slot[1];
      send_report(1, 64, 1'b0, 0);
      if (coincidences != 1) fail("replay command did not meet the ingest job");
      replay_command(invalid_slot);
      replay_command(case_slot[0]);
      expect_replay(1);
      expect_replay(0);
      wait_idle(400000);
      check_profile(1);
      if (replays_refused != 1) fail($sformatf("%0d replays refused, expected 1", replays_refused));
      if (slot_valid[invalid_slot]) fail("slot valid without an ingest");

      // an aborted report and a front-end reset drop their partial buffers
      auto_replay = 1'b1;
      send_report(1, 10, 1'b1, 1);
      send_report(0, 7, 1'b0, 0);
      @(negedge clk);
      fe_rst_n <= 1'b0;
      repeat (3) @(negedge clk);
      fe_rst_n <= 1'b1;
      @(negedge clk);
      if (busy) fail("a partial report started a job");
      expect_replay(0);
      send_report(0, 64, 1'b0, 0);
      wait_idle(400000);

      // a full replay queue
      auto_replay = 1'b0;
      for (int command = 0; command < 6; command++) begin
        replay_command(case_slot[command % 2]);
        expect_replay(command % 2);
        if (command == 4 && !replay_queue_full) fail("queue not full with four replays waiting");
      end
      wait_idle(800000);

      // core reset in mid-replay, then a fresh report
      expect_replay(0);
      replay_command(case_slot[0]);
      repeat (3000) @(negedge clk);
      rst_n    <= 1'b0;
      fe_rst_n <= 1'b0;
      repeat (4) @(negedge clk);
      expected_beats.delete();
      if (slot_valid != 4'b0000) fail("slot valid bits survive the reset");
      rst_n    <= 1'b1;
      fe_rst_n <= 1'b1;
      @(negedge clk);
      replay_command(case_slot[1]);
      wait_idle(10000);
      if (replays_refused != 2) fail("replay after reset not refused");
      auto_replay = 1'b1;
      expect_replay(1);
      send_report(1, 64, 1'b0, 0);
      wait_idle(400000);
      check_profile(1);
    end

    $display("%0d beats, %0d replays done, %0d refused, %0d unit hazards", beats_seen, replays_done,
             replays_refused, hazards);
    errors += hazards;
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "xform test %s failed", test_name);
    end
    $display("PASS: xform test %s", test_name);
    $finish;
  end

  initial begin
    #100000000;
    $fatal(1, "watchdog");
  end

endmodule
