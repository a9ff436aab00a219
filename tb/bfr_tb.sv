module bfr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CASES = 8;
  localparam int REPLAY_BEATS = 8192;
  localparam int REPORT_DEPTH = 256;
  localparam int FIFO_DEPTH = 16;
  localparam int PROFILE_BANKS = 4;
  localparam int INGEST_WRITES = 256;

  localparam int WL0 = 0;
  localparam int WL1 = 1;
  localparam int WL2 = 2;
  localparam int WL3 = 3;
  localparam int CB0 = 4;
  localparam int BW160A = 5;
  localparam int BW160B = 6;
  localparam int FLAT = 7;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_REPLAY = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h10;
  localparam logic [7:0] ADDR_REPORTS_OK = 8'h14;
  localparam logic [7:0] ADDR_REPORTS_DROPPED = 8'h18;
  localparam logic [7:0] ADDR_REPLAYS_DONE = 8'h1C;
  localparam logic [7:0] ADDR_REPLAYS_REFUSED = 8'h20;
  localparam logic [7:0] ADDR_WINDOW_START = 8'h24;

  localparam logic [31:0] AUTO_REPLAY = 32'h1;
  localparam logic [31:0] DONE_IRQ_EN = 32'h2;
  localparam logic [31:0] ERROR_IRQ_EN = 32'h4;
  localparam logic [31:0] REPORT_IRQ_EN = 32'h8;

  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_ERROR = 32'h2;
  localparam logic [31:0] IRQ_REPORT = 32'h4;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // report variants sent by the MAC model
  localparam int GOOD = 0;
  // header variants carry the field bit to invert in their beat number
  localparam int BAD_FORMAT = 1;
  localparam int BAD_COLUMNS = 2;
  localparam int BAD_ROWS = 3;
  localparam int BAD_KEEP = 4;
  localparam int EARLY_LAST = 5;
  localparam int NO_LAST = 6;
  localparam int RESERVED_SET = 7;

  localparam real DRIVE_SKEW = 0.15;
  localparam real MAC_SKEW = 0.3;

  string case_name [CASES] = '{"wl0", "wl1", "wl2", "wl3", "cb0", "bw160a", "bw160b", "flat"};
  int case_slot [CASES] = '{0, 1, 2, 3, 1, 2, 3, 0};
  int case_codebook [CASES] = '{3, 3, 2, 1, 0, 3, 3, 3};
  int case_n0 [CASES] = '{0, -8, 4, -3, 0, -8, -8, 0};

  typedef struct {
    int case_index;
    int kind;
    int beat;
    logic [45:0] reserved;
  } report_t;

  // ports
  logic core_clk;
  logic mac_clk;
  logic reg_clk_en;
  logic core_rst_n;
  logic reg_rst_n;
  logic mac_rst_n;
  logic irq;

  logic [63:0] fb_axis_tdata;
  logic [7:0] fb_axis_tkeep;
  logic fb_axis_tlast;
  logic fb_axis_tvalid;
  logic fb_axis_tready;

  logic [63:0] pc_axis_tdata;
  logic [15:0] pc_axis_tuser;
  logic pc_axis_tlast;
  logic pc_axis_tvalid;
  logic pc_axis_tready;

  logic [7:0] axil_awaddr;
  logic axil_awvalid;
  logic axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_wvalid;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready;
  logic [7:0] axil_araddr;
  logic axil_arvalid;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready;

  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  bfr_top dut (
    .core_clk(core_clk),
    .mac_clk(mac_clk),
    .reg_clk_en(reg_clk_en),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .mac_rst_n(mac_rst_n),
    .irq(irq),
    .fb_axis_tdata(fb_axis_tdata),
    .fb_axis_tkeep(fb_axis_tkeep),
    .fb_axis_tlast(fb_axis_tlast),
    .fb_axis_tvalid(fb_axis_tvalid),
    .fb_axis_tready(fb_axis_tready),
    .pc_axis_tdata(pc_axis_tdata),
    .pc_axis_tuser(pc_axis_tuser),
    .pc_axis_tlast(pc_axis_tlast),
    .pc_axis_tvalid(pc_axis_tvalid),
    .pc_axis_tready(pc_axis_tready),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  string test_name = "workload";
  int errors = 0;
  int checks = 0;
  bit checks_on = 0;
  real deadline_ns = 200000.0;
  real core_period = 0.892857;
  real mac_period = 1.5625;
  longint core_cycle = 0;
  longint mac_cycle = 0;

  logic axil_clk = 0;
  logic axil_sample = 0;
  logic enable_seen = 0;
  bit reg_edge_next = 0;

  logic [75:0] report_mem [CASES * REPORT_DEPTH];
  logic [83:0] expect_mem [CASES * REPLAY_BEATS];

  function automatic void pass(string what);
    checks++;
    $display("check %s: ok", what);
  endfunction

  function automatic void fail(string what);
    errors++;
    $display("check %s: FAIL", what);
  endfunction

  function automatic void check_value(string what, longint got, longint want);
    if (got == want) begin
      pass($sformatf("%s = %0d", what, got));
    end else begin
      fail($sformatf("%s = %0d, expected %0d", what, got, want));
    end
  endfunction

  function automatic void check_hex(string what, logic [31:0] got, logic [31:0] want);
    if (got == want) begin
      pass($sformatf("%s = 0x%08h", what, got));
    end else begin
      fail($sformatf("%s = 0x%08h, expected 0x%08h", what, got, want));
    end
  endfunction

  function automatic int report_length(int index);
    case (case_codebook[index])
      0: return 79;
      1: return 131;
      2: return 157;
      default: return 209;
    endcase
  endfunction

  // clocks
  // edges are placed at absolute times, so the mean period is exact at 1 ps resolution.
  // the register master clock rises on the core edges after reg_clk_en was sampled high.
  initial begin : core_clock_gen
    real start;
    real half;
    longint n;
    core_clk = 0;
    void'($value$plusargs("period_ns=%f", core_period));
    half = core_period / 2.0;
    start = 2.0;
    n = 0;
    #(start);
    forever begin
      core_clk = 1;
      axil_sample = 0;
      axil_clk = enable_seen;
      enable_seen = reg_clk_en;
      core_cycle++;
      n++;
      #(start + real'(2 * n - 1) * half - $realtime);
      core_clk = 0;
      axil_clk = 0;
      axil_sample = enable_seen;
      #(start + real'(2 * n) * half - $realtime);
    end
  end

  initial reg_clk_en = 0;

  always @(posedge core_clk) begin
    reg_clk_en <= ~reg_clk_en;
  end

  // the mac period is stretched by 0.03% so that its phase against core_clk drifts through
  // every alignment. the nominal 7:4 ratio would only ever show four phases.
  initial begin : mac_clock_gen
    real start;
    real half;
    longint n;
    mac_clk = 0;
    mac_period = 1.5625 * 1.0003;
    half = mac_period / 2.0;
    start = 2.3713;
    void'($value$plusargs("mac_start_ns=%f", start));
    n = 0;
    #(start);
    forever begin
      mac_clk = 1;
      mac_cycle++;
      n++;
      #(start + real'(2 * n - 1) * half - $realtime);
      mac_clk = 0;
      #(start + real'(2 * n) * half - $realtime);
    end
  end

  // drive and sample points
  task automatic core_drive();
    @(posedge core_clk);
    #(DRIVE_SKEW);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(DRIVE_SKEW);
  endtask

  task automatic reg_drive();
    @(posedge axil_clk);
    #(DRIVE_SKEW);
  endtask

  task automatic reg_sample();
    @(posedge axil_sample);
  endtask

  task automatic mac_drive();
    @(posedge mac_clk);
    #(MAC_SKEW);
  endtask

  task automatic mac_sample();
    @(negedge mac_clk);
  endtask

  // reset port history per domain
  logic [3:0] core_rst_hist = 4'hF;
  logic [3:0] reg_rst_hist = 4'hF;
  logic [3:0] mac_rst_hist = 4'hF;

  always @(posedge core_clk) begin
    core_rst_hist <= {core_rst_hist[2:0], core_rst_n};
  end

  always @(posedge axil_clk) begin
    reg_rst_hist <= {reg_rst_hist[2:0], reg_rst_n};
  end

  always @(posedge mac_clk) begin
    mac_rst_hist <= {mac_rst_hist[2:0], mac_rst_n};
  end

  // partner outputs gated by ARESETn
  logic mac_valid = 0;
  logic pc_ready = 0;
  logic master_awvalid = 0;
  logic master_wvalid = 0;
  logic master_arvalid = 0;
  logic master_bready = 1;
  logic master_rready = 1;

  assign fb_axis_tvalid = mac_valid & mac_rst_n;
  assign pc_axis_tready = pc_ready & core_rst_n;
  assign axil_awvalid = master_awvalid & reg_rst_n;
  assign axil_wvalid = master_wvalid & reg_rst_n;
  assign axil_arvalid = master_arvalid & reg_rst_n;
  assign axil_bready = master_bready & reg_rst_n;
  assign axil_rready = master_rready & reg_rst_n;

  initial begin
    core_rst_n = 0;
    reg_rst_n = 0;
    mac_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 8'h00;
    fb_axis_tdata = '0;
    fb_axis_tkeep = '0;
    fb_axis_tlast = 0;
    axil_awaddr = '0;
    axil_wdata = '0;
    axil_wstrb = 4'hF;
    axil_araddr = '0;
  end

  // case files
  task automatic load_cases();
    int fd;
    string path;
    logic [75:0] header;
    for (int c = 0; c < CASES; c++) begin
      for (int b = 0; b < REPORT_DEPTH; b++) begin
        report_mem[c * REPORT_DEPTH + b] = '1;
      end
      expect_mem[c * REPLAY_BEATS] = '1;
      expect_mem[c * REPLAY_BEATS + REPLAY_BEATS - 1] = '1;
      path = $sformatf("tests/cases/%s.report.hex", case_name[c]);
      fd = $fopen(path, "r");
      if (fd == 0) begin
        fail($sformatf("case file %s missing", path));
        continue;
      end
      $fclose(fd);
      $readmemh(path, report_mem, c * REPORT_DEPTH, c * REPORT_DEPTH + report_length(c) - 1);
      path = $sformatf("tests/cases/%s.expect.hex", case_name[c]);
      fd = $fopen(path, "r");
      if (fd == 0) begin
        fail($sformatf("case file %s missing", path));
        continue;
      end
      $fclose(fd);
      $readmemh(path, expect_mem, c * REPLAY_BEATS, c * REPLAY_BEATS + REPLAY_BEATS - 1);
      header = report_mem[c * REPORT_DEPTH];
      if (header[75:73] != 0 || header[7:0] != 8'hBF || header[9:8] != case_slot[c][1:0]
          || header[11:10] != case_codebook[c][1:0] || header[14:12] != 3'd1 || header[17:15] != 3'd7) begin
        fail($sformatf("case %s header 0x%h does not match its slot and codebook", case_name[c], header[63:0]));
      end
      if (report_mem[c * REPORT_DEPTH + report_length(c) - 1][75:72] != 4'b0001) begin
        fail($sformatf("case %s report is not %0d beats with tlast on the last", case_name[c], report_length(c)));
      end
      if (expect_mem[c * REPLAY_BEATS][83:81] != 0 || expect_mem[c * REPLAY_BEATS + REPLAY_BEATS - 1][83:80] != 4'b0001) begin
        fail($sformatf("case %s expect file is not %0d beats", case_name[c], REPLAY_BEATS));
      end
    end
  endtask

  // precoder model and output scoreboard
  int pc_ready_percent = 100;
  bit pc_stall = 0;
  bit pc_steer = 0;
  int expected_replays [$];
  int beat_index = 0;
  int packet_mismatches = 0;
  int packets_done = 0;
  int unexpected_beats = 0;
  int mismatch_prints = 0;
  longint packet_end_cycle [$];
  int packet_end_phase [2] = '{0, 0};
  int packet_started [CASES] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int beats_total = 0;

  initial begin : precoder_model
    forever begin
      core_drive();
      // steering holds the last beat of a replay for the wanted core phase, so that job
      // ends, and the jobs behind them, alternate between the two phases.
      if (pc_stall) begin
        pc_ready = 0;
      end else if (pc_steer && beat_index == REPLAY_BEATS - 1) begin
        pc_ready = (enable_seen == packets_done[0]);
      end else if (pc_ready_percent >= 100) begin
        pc_ready = 1;
      end else begin
        pc_ready = ($urandom_range(99) < pc_ready_percent);
      end
    end
  end

  function automatic void expect_replay(int index);
    expected_replays.push_back(index);
  endfunction

  function automatic void scoreboard_flush(string reason);
    if (expected_replays.size() != 0) begin
      $display("note: %s cuts replay %s after %0d beats with %0d mismatches; %0d expected replays dropped",
               reason, case_name[expected_replays[0]], beat_index, packet_mismatches, expected_replays.size());
      if (packet_mismatches != 0) begin
        fail($sformatf("replay %s before the cut", case_name[expected_replays[0]]));
      end
    end
    expected_replays.delete();
    beat_index = 0;
    packet_mismatches = 0;
  endfunction

  function automatic void scoreboard_beat();
    logic [83:0] want;
    logic [83:0] got;
    int index;
    beats_total++;
    if (expected_replays.size() == 0) begin
      unexpected_beats++;
      if (unexpected_beats <= 4) begin
        fail($sformatf("unexpected precoder beat tuser 0x%04h tdata 0x%016h", pc_axis_tuser, pc_axis_tdata));
      end
      return;
    end
    index = expected_replays[0];
    want = expect_mem[index * REPLAY_BEATS + beat_index];
    got = {3'b000, pc_axis_tlast, pc_axis_tuser, pc_axis_tdata};
    if (beat_index == 0) begin
      packet_started[index]++;
    end
    if (got != want) begin
      packet_mismatches++;
      if (mismatch_prints < 8) begin
        mismatch_prints++;
        $display("mismatch %s beat %0d: tlast %0d tuser 0x%04h tdata 0x%016h, expected tlast %0d tuser 0x%04h tdata 0x%016h",
                 case_name[index], beat_index, got[80], got[79:64], got[63:0], want[80], want[79:64], want[63:0]);
      end
    end
    beat_index++;
    if (beat_index == REPLAY_BEATS) begin
      if (packet_mismatches == 0) begin
        pass($sformatf("replay %s slot %0d, %0d beats", case_name[index], case_slot[index], REPLAY_BEATS));
      end else begin
        fail($sformatf("replay %s slot %0d, %0d of %0d beats differ", case_name[index], case_slot[index],
                       packet_mismatches, REPLAY_BEATS));
      end
      void'(expected_replays.pop_front());
      beat_index = 0;
      packet_mismatches = 0;
      packets_done++;
      packet_end_cycle.push_back(core_cycle + 1);
      packet_end_phase[reg_edge_next]++;
      bank_replay_ended(index);
    end
  endfunction

  // one process for every falling-edge check keeps the simulation fast
  always @(negedge core_clk) begin
    reg_edge_next = axil_sample;
    if (checks_on && pc_axis_tvalid && pc_axis_tready) begin
      scoreboard_beat();
    end
    if (checks_on) begin
      bank_cycle();
    end
    for (int b = 0; b < PROFILE_BANKS; b++) begin
      bfr_bank_pins::enabled[b] = 0;
      bfr_bank_pins::written[b] = 0;
    end
  end

  task automatic wait_packets(int count, int limit_cycles);
    longint start;
    start = core_cycle;
    while (packets_done < count && core_cycle - start < limit_cycles) begin
      @(posedge core_clk);
    end
    if (packets_done < count) begin
      fail($sformatf("%0d replays ended within %0d cycles, expected %0d (beat %0d of the current one)",
                     packets_done, limit_cycles, count, beat_index));
    end
    #(DRIVE_SKEW);
  endtask

  task automatic wait_beats(int count, int limit_cycles);
    longint start;
    start = core_cycle;
    while (beat_index < count && core_cycle - start < limit_cycles) begin
      @(posedge core_clk);
    end
    if (beat_index < count) begin
      fail($sformatf("precoder beat %0d within %0d cycles", count, limit_cycles));
    end
    #(DRIVE_SKEW);
  endtask

  // MAC model
  report_t mac_queue [$];
  bit mac_busy = 0;
  int mac_beat = 0;
  int mac_beats_accepted = 0;
  int mac_reports_sent = 0;
  int mac_reports_cut = 0;
  int mac_idle_percent = 0;
  int sweep_beat = -1;
  int sweep_delay = 0;
  int sweep_length = 4;
  longint mac_accept_edge = 0;
  longint mac_accept_cycle = 0;
  int mac_hold_beat = -1;
  bit mac_hold_release = 0;
  bit mac_swallow_next = 0;

  function automatic logic [75:0] report_beat(report_t report, int beat);
    logic [75:0] word;
    logic [63:0] data;
    logic [7:0] keep;
    logic last;
    word = report_mem[report.case_index * REPORT_DEPTH + beat];
    data = word[63:0];
    keep = word[71:64];
    last = word[72];
    if (beat == 0) begin
      case (report.kind)
        BAD_FORMAT: data[report.beat] = ~data[report.beat];
        BAD_COLUMNS: data[12 + report.beat] = ~data[12 + report.beat];
        BAD_ROWS: data[15 + report.beat] = ~data[15 + report.beat];
        RESERVED_SET: data[63:18] = report.reserved;
        default: ;
      endcase
    end
    if (report.kind == BAD_KEEP && beat == report.beat) begin
      keep = 8'hF7;
    end
    if (report.kind == EARLY_LAST && beat == report.beat) begin
      last = 1;
    end
    if (report.kind == NO_LAST && beat == report_length(report.case_index) - 1) begin
      last = 0;
    end
    return {3'b000, last, keep, data};
  endfunction

  function automatic void send_report(int index, int kind = GOOD, int beat = 0);
    report_t report;
    report.case_index = index;
    report.kind = kind;
    report.beat = beat;
    report.reserved = {14'($urandom()), $urandom()};
    mac_queue.push_back(report);
  endfunction

  // tready must be high again within 16 mac_clk cycles of the first edge after the reset
  task automatic mac_release_check();
    int waited;
    waited = 0;
    forever begin
      mac_sample();
      if (fb_axis_tready || waited > 40) begin
        break;
      end
      waited++;
    end
    if (waited <= 16) begin
      pass($sformatf("fb_axis_tready high %0d mac_clk cycles after the mac reset", waited));
    end else begin
      fail($sformatf("fb_axis_tready still low %0d mac_clk cycles after the mac reset", waited));
    end
  endtask

  // entered after the swept beat's edge, or at its sample point for no delay
  task automatic sweep_reset(int delay);
    if (delay > 1) begin
      repeat (delay - 1) mac_drive();
    end
    mac_rst_n = 0;
    repeat (sweep_length) mac_drive();
    mac_rst_n = 1;
    mac_release_check();
  endtask

  initial begin : mac_model
    report_t report;
    logic [75:0] word;
    int length;
    bit cut;
    forever begin
      mac_drive();
      mac_valid = 0;
      if (mac_queue.size() == 0 || !mac_rst_n) begin
        continue;
      end
      report = mac_queue.pop_front();
      length = report_length(report.case_index);
      if (report.kind == EARLY_LAST) begin
        length = report.beat + 1;
      end
      mac_busy = 1;
      mac_beats_accepted = 0;
      cut = 0;
      for (mac_beat = 0; mac_beat < length; mac_beat++) begin
        while (mac_idle_percent > 0 && $urandom_range(99) < mac_idle_percent && mac_rst_n) begin
          mac_valid = 0;
          mac_drive();
        end
        while (mac_beat == mac_hold_beat && !mac_hold_release && mac_rst_n) begin
          mac_valid = 0;
          mac_drive();
        end
        word = report_beat(report, mac_beat);
        fb_axis_tdata = word[63:0];
        fb_axis_tkeep = word[71:64];
        fb_axis_tlast = word[72];
        mac_valid = 1;
        forever begin
          mac_sample();
          if (!mac_rst_n) begin
            cut = 1;
            break;
          end
          if (fb_axis_tready) begin
            if (mac_beat == sweep_beat && sweep_delay == 0) begin
              mac_rst_n = 0;
              cut = 1;
              fork
                sweep_reset(0);
              join_none
            end
            break;
          end
          mac_drive();
        end
        if (cut) begin
          break;
        end
        mac_drive();
        mac_beats_accepted++;
        mac_accept_edge = mac_cycle;
        mac_accept_cycle = core_cycle;
        if (mac_beat == sweep_beat && sweep_delay > 0) begin
          fork
            sweep_reset(sweep_delay);
          join_none
        end
      end
      mac_valid = 0;
      if (cut) begin
        mac_reports_cut++;
        $display("note: MAC abandons report %s after %0d of %0d beats", case_name[report.case_index],
                 mac_beats_accepted, length);
      end else begin
        mac_reports_sent++;
        if (mac_swallow_next) begin
          mac_swallow_next = 0;
        end else if (report.kind == GOOD || report.kind == RESERVED_SET) begin
          bank_report_whole(case_slot[report.case_index]);
        end
        if (report.kind == NO_LAST) begin
          mac_swallow_next = 1;
        end
      end
      mac_busy = 0;
    end
  end

  task automatic wait_mac_idle(int limit_cycles);
    longint start;
    start = core_cycle;
    while ((mac_busy || mac_queue.size() != 0) && core_cycle - start < limit_cycles) begin
      @(posedge core_clk);
    end
    if (mac_busy || mac_queue.size() != 0) begin
      fail($sformatf("MAC port took %0d reports within %0d cycles (%0d left)", mac_reports_sent, limit_cycles,
                     mac_queue.size()));
    end
    #(DRIVE_SKEW);
  endtask

  task automatic wait_mac_beats(int count, int limit_cycles);
    longint start;
    start = core_cycle;
    while (!(mac_busy && mac_beats_accepted >= count) && core_cycle - start < limit_cycles) begin
      @(posedge core_clk);
    end
    if (!(mac_busy && mac_beats_accepted >= count)) begin
      fail($sformatf("MAC port took %0d beats within %0d cycles", count, limit_cycles));
    end
    #(DRIVE_SKEW);
  endtask

  // profile bank schedule
  // the macro models hand over their pins through bfr_bank_pins. every enabled cycle of a
  // profile bank must belong to an ingest (256 writes) or a replay (32 reads a round) of
  // its own slot, taken in the order the jobs are queued.
  int butterfly_units = 0;
  longint bank_enabled [PROFILE_BANKS] = '{0, 0, 0, 0};
  longint bank_writes [PROFILE_BANKS] = '{0, 0, 0, 0};
  longint bank_reads [PROFILE_BANKS] = '{0, 0, 0, 0};
  int bank_ingests [PROFILE_BANKS] = '{0, 0, 0, 0};
  int bank_replays [PROFILE_BANKS] = '{0, 0, 0, 0};
  int job_bank = -1;
  bit job_write = 0;
  int job_accesses = 0;
  int read_jobs_ahead = 0;
  int ingest_slots [$];
  int ingests_started = 0;
  int ingests_ended = 0;
  longint ingest_start_cycle = 0;
  longint ingest_end_cycle = 0;
  longint ingest_span = 0;
  int bank_faults = 0;
  int bank_fault_kinds [string];

  function automatic int replay_reads();
    int units;
    units = (butterfly_units < 1) ? 1 : butterfly_units;
    return 16 * ((32 + units - 1) / units) * 32;
  endfunction

  function automatic int job_length();
    return job_write ? INGEST_WRITES : replay_reads();
  endfunction

  function automatic string job_name();
    string kind;
    string access;
    kind = "replay";
    access = "reads";
    if (job_write) begin
      kind = "ingest";
      access = "writes";
    end
    return $sformatf("%s of slot %0d (%0d of %0d %s)", kind, job_bank, job_accesses, job_length(), access);
  endfunction

  // the first four faults of each kind are printed
  function automatic void bank_fault(string kind, string what);
    bank_faults++;
    if (!bank_fault_kinds.exists(kind)) begin
      bank_fault_kinds[kind] = 0;
    end
    bank_fault_kinds[kind]++;
    if (bank_fault_kinds[kind] <= 4) begin
      fail(what);
    end else begin
      errors++;
    end
  endfunction

  function automatic void bank_report_whole(int slot);
    ingest_slots.push_back(slot);
  endfunction

  function automatic void bank_replay_ended(int index);
    if (read_jobs_ahead == 0) begin
      bank_fault("early replay", $sformatf("replay %s ended before its %0d reads of profile bank %0d", case_name[index],
                           replay_reads(), case_slot[index]));
    end else begin
      read_jobs_ahead--;
    end
  endfunction

  function automatic void bank_job_close();
    int found;
    if (job_write) begin
      found = -1;
      foreach (ingest_slots[i]) begin
        if (found < 0 && ingest_slots[i] == job_bank) begin
          found = i;
        end
      end
      if (found < 0) begin
        bank_fault("unexplained ingest", $sformatf("profile bank %0d took %0d writes with no report for slot %0d", job_bank, job_accesses,
                             job_bank));
      end else begin
        // reports ahead of the matched one were dropped by the block
        repeat (found + 1) void'(ingest_slots.pop_front());
      end
      bank_ingests[job_bank]++;
      ingests_ended++;
      ingest_end_cycle = core_cycle;
      ingest_span = core_cycle - ingest_start_cycle;
    end else begin
      if (read_jobs_ahead >= expected_replays.size()) begin
        bank_fault("unexplained replay", $sformatf("profile bank %0d took %0d reads with no replay expected", job_bank, job_accesses));
      end else if (case_slot[expected_replays[read_jobs_ahead]] != job_bank) begin
        bank_fault("replay order", $sformatf("profile bank %0d took %0d reads where replay %s of slot %0d was next", job_bank,
                             job_accesses, case_name[expected_replays[read_jobs_ahead]],
                             case_slot[expected_replays[read_jobs_ahead]]));
      end else begin
        read_jobs_ahead++;
      end
      bank_replays[job_bank]++;
    end
    job_bank = -1;
  endfunction

  function automatic void bank_cycle();
    int count;
    int bank;
    bit write;
    count = 0;
    bank = -1;
    for (int b = 0; b < PROFILE_BANKS; b++) begin
      if (bfr_bank_pins::enabled[b]) begin
        count++;
        bank = b;
        bank_enabled[b]++;
        if (bfr_bank_pins::written[b]) begin
          bank_writes[b]++;
        end else begin
          bank_reads[b]++;
        end
      end
    end

    // the transform leaves reset two edges after the port
    if (!core_rst_hist[2]) begin
      if (count != 0) begin
        bank_fault("reset", $sformatf("profile bank %0d enabled in a core reset (core cycle %0d)", bank, core_cycle));
      end
      if (job_bank >= 0) begin
        $display("note: core reset cuts the %s", job_name());
      end
      job_bank = -1;
      read_jobs_ahead = 0;
      ingest_slots.delete();
      return;
    end
    if (count == 0) begin
      return;
    end
    if (count > 1) begin
      bank_fault("banks together", $sformatf("%0d profile banks enabled in core cycle %0d", count, core_cycle));
      return;
    end

    write = bfr_bank_pins::written[bank];
    if (job_bank >= 0 && (bank != job_bank || write != job_write)) begin
      string access;
      access = write ? "written" : "read";
      bank_fault("inside a job", $sformatf("profile bank %0d %s in core cycle %0d, inside the %s", bank, access, core_cycle,
                           job_name()));
      job_bank = -1;
    end
    if (job_bank < 0) begin
      job_bank = bank;
      job_write = write;
      job_accesses = 0;
      if (write) begin
        ingests_started++;
        ingest_start_cycle = core_cycle;
      end
      if (write && !(bank inside {ingest_slots})) begin
        bank_fault("unexplained ingest", $sformatf("profile bank %0d written in core cycle %0d with no report for slot %0d", bank,
                             core_cycle, bank));
      end
    end
    job_accesses++;
    if (job_accesses == job_length()) begin
      bank_job_close();
    end
  endfunction

  task automatic check_bank_models();
    logic [31:0] id;
    int found;
    found = 0;
    for (int b = 0; b < PROFILE_BANKS; b++) begin
      if (bfr_bank_pins::attached[b] == 1) begin
        found++;
      end
    end
    if (found == PROFILE_BANKS) begin
      pass("one macro model on each profile bank");
    end else begin
      fail($sformatf("profile bank macro models found per bank: %p", bfr_bank_pins::attached));
    end
    reg_read(ADDR_ID, id);
    butterfly_units = id[7:0];
  endtask

  function automatic void check_banks_at_end();
    if (job_bank >= 0) begin
      bank_fault("open job", $sformatf("profile bank job left open at the end: %s", job_name()));
    end
    if (read_jobs_ahead != 0) begin
      bank_fault("unsent replay", $sformatf("%0d replays read from the profile banks never reached the precoder", read_jobs_ahead));
    end
    for (int b = 0; b < PROFILE_BANKS; b++) begin
      $display("profile bank %0d: %0d enabled cycles, %0d writes, %0d reads, %0d ingests, %0d replays", b,
               bank_enabled[b], bank_writes[b], bank_reads[b], bank_ingests[b], bank_replays[b]);
    end
    if (bank_faults == 0) begin
      pass($sformatf("profile banks enabled only for their jobs, %0d writes an ingest and %0d reads a replay",
                     INGEST_WRITES, replay_reads()));
    end
  endfunction

  // register port master
  bit master_busy = 0;
  longint write_accept_cycle = 0;
  longint read_accept_cycle = 0;

  task automatic master_acquire();
    while (master_busy) begin
      @(posedge axil_clk);
    end
    master_busy = 1;
  endtask

  // a nonzero accept_cycle holds the write back until it can be accepted at that core edge
  task automatic reg_write_resp(logic [7:0] address, logic [31:0] data, output logic [1:0] response,
                                input logic [3:0] strobe = 4'hF, input longint accept_cycle = 0);
    int waited;
    master_acquire();
    response = 2'bxx;
    reg_drive();
    while (!reg_rst_n || core_cycle + 2 < accept_cycle) begin
      reg_drive();
    end
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = strobe;
    master_awvalid = 1;
    master_wvalid = 1;
    waited = 0;
    forever begin
      reg_sample();
      if (!reg_rst_n) begin
        break;
      end
      if (axil_awready && axil_wready) begin
        break;
      end
      waited++;
      if (waited == 4000) begin
        fail($sformatf("write to 0x%02h accepted within %0d register cycles", address, waited));
      end
      reg_drive();
    end
    reg_drive();
    master_awvalid = 0;
    master_wvalid = 0;
    if (reg_rst_n) begin
      write_accept_cycle = core_cycle;
      waited = 0;
      forever begin
        reg_sample();
        if (axil_bvalid || !reg_rst_n || waited == 100) begin
          break;
        end
        waited++;
        reg_drive();
      end
      if (axil_bvalid) begin
        response = axil_bresp;
      end else if (reg_rst_n) begin
        fail($sformatf("write response for 0x%02h", address));
      end
      reg_drive();
    end
    master_busy = 0;
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data, logic [1:0] want = OKAY);
    logic [1:0] response;
    reg_write_resp(address, data, response);
    if (response !== want) begin
      fail($sformatf("write 0x%08h to 0x%02h answered %0d, expected %0d", data, address, response, want));
    end
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    int waited;
    master_acquire();
    data = 'x;
    reg_drive();
    while (!reg_rst_n) begin
      reg_drive();
    end
    axil_araddr = address;
    master_arvalid = 1;
    waited = 0;
    forever begin
      reg_sample();
      if (axil_arready || !reg_rst_n) begin
        break;
      end
      waited++;
      if (waited == 4000) begin
        fail($sformatf("read of 0x%02h accepted within %0d register cycles", address, waited));
      end
      reg_drive();
    end
    reg_drive();
    master_arvalid = 0;
    read_accept_cycle = core_cycle;
    if (reg_rst_n) begin
      reg_sample();
      if (axil_rvalid) begin
        data = axil_rdata;
      end else begin
        fail($sformatf("read data for 0x%02h one cycle after the address", address));
      end
      reg_drive();
    end
    master_busy = 0;
  endtask

  task automatic check_reg(string name, logic [7:0] address, logic [31:0] mask, logic [31:0] want);
    logic [31:0] data;
    reg_read(address, data);
    check_hex(name, data & mask, want & mask);
  endtask

  task automatic poll_reg(string name, logic [7:0] address, logic [31:0] mask, logic [31:0] want, int limit_cycles);
    logic [31:0] data;
    longint start;
    start = core_cycle;
    forever begin
      reg_read(address, data);
      if ((data & mask) == (want & mask) || core_cycle - start > limit_cycles) begin
        break;
      end
      core_wait(32);
    end
    if ((data & mask) == (want & mask)) begin
      pass($sformatf("%s reaches 0x%08h after %0d cycles", name, want & mask, core_cycle - start));
    end else begin
      fail($sformatf("%s = 0x%08h after %0d cycles, expected 0x%08h", name, data & mask, limit_cycles, want & mask));
    end
  endtask

  // expected counters
  int want_ok = 0;
  int want_dropped = 0;
  int want_done = 0;
  int want_refused = 0;

  task automatic check_counters(string tag);
    check_reg($sformatf("%s REPORTS_OK", tag), ADDR_REPORTS_OK, 32'hFFFF, want_ok);
    check_reg($sformatf("%s REPORTS_DROPPED", tag), ADDR_REPORTS_DROPPED, 32'hFFFF, want_dropped);
    check_reg($sformatf("%s REPLAYS_DONE", tag), ADDR_REPLAYS_DONE, 32'hFFFF, want_done);
    check_reg($sformatf("%s REPLAYS_REFUSED", tag), ADDR_REPLAYS_REFUSED, 32'hFFFF, want_refused);
  endtask

  task automatic check_irq_pin(string tag, logic want);
    reg_sample();
    if (irq === want) begin
      pass($sformatf("%s irq = %0d", tag, want));
    end else begin
      fail($sformatf("%s irq = %0d, expected %0d", tag, irq, want));
    end
  endtask

  task automatic set_window(int slot, int n0);
    reg_write(ADDR_WINDOW_START + 8'(4 * slot), 32'(n0) & 32'h3F);
  endtask

  // resets, each held for an exact number of its own clock's edges
  longint core_release_cycle = 0;

  task automatic core_reset(int cycles);
    core_drive();
    core_rst_n = 0;
    scoreboard_flush("core reset");
    repeat (cycles) core_drive();
    core_rst_n = 1;
    core_release_cycle = core_cycle;
  endtask

  task automatic reg_reset(int cycles);
    reg_drive();
    reg_rst_n = 0;
    repeat (cycles) reg_drive();
    reg_rst_n = 1;
  endtask

  task automatic mac_reset(int cycles);
    mac_drive();
    mac_rst_n = 0;
    repeat (cycles) mac_drive();
    mac_rst_n = 1;
    mac_release_check();
  endtask

  task automatic power_up();
    core_rst_n = 0;
    reg_rst_n = 0;
    mac_rst_n = 0;
    repeat (4) @(posedge core_clk);
    checks_on = 1;
    repeat (12) mac_drive();
    fork
      begin
        core_drive();
        core_rst_n = 1;
      end
      begin
        reg_drive();
        reg_rst_n = 1;
      end
      begin
        mac_drive();
        mac_rst_n = 1;
      end
    join
    core_wait(48);
    check_bank_models();
  endtask

  task automatic check_status(string tag, logic [31:0] want);
    check_reg($sformatf("%s STATUS", tag), ADDR_STATUS, 32'hFF, want);
  endtask

  task automatic read_units(output int units);
    logic [31:0] id;
    reg_read(ADDR_ID, id);
    check_hex("ID identifier and version", id & 32'hFFFFFF00, 32'h42460300);
    units = id[7:0];
    if (units >= 2 && units <= 6) begin
      pass($sformatf("butterfly units %0d within 2 to 6", units));
    end else begin
      fail($sformatf("butterfly units %0d outside 2 to 6", units));
    end
  endtask

  // protocol assertions
  pc_stable: assert property (@(negedge core_clk) disable iff (!checks_on || !core_rst_n)
      pc_axis_tvalid && !pc_axis_tready |=> pc_axis_tvalid && $stable({pc_axis_tdata, pc_axis_tuser, pc_axis_tlast}))
    else fail("pc_axis holds tvalid and its payload until tready");

  pc_reset_valid: assert property (@(negedge core_clk) disable iff (!checks_on)
      !core_rst_hist[2] |-> !pc_axis_tvalid)
    else fail("pc_axis_tvalid low from the second core_clk edge after core_rst_n is sampled low");

  fb_reset_ready: assert property (@(negedge mac_clk) disable iff (!checks_on)
      !mac_rst_hist[2] |-> !fb_axis_tready)
    else fail("fb_axis_tready low while the MAC domain is in reset");

  b_stable: assert property (@(posedge axil_sample) disable iff (!checks_on || !reg_rst_n)
      axil_bvalid && !axil_bready |=> axil_bvalid && $stable(axil_bresp))
    else fail("axil B holds bvalid and bresp until bready");

  r_stable: assert property (@(posedge axil_sample) disable iff (!checks_on || !reg_rst_n)
      axil_rvalid && !axil_rready |=> axil_rvalid && $stable({axil_rdata, axil_rresp}))
    else fail("axil R holds rvalid and its data until rready");

  r_okay: assert property (@(posedge axil_sample) disable iff (!checks_on || !reg_rst_n)
      axil_rvalid |-> axil_rresp == OKAY)
    else fail("axil rresp is OKAY");

  b_code: assert property (@(posedge axil_sample) disable iff (!checks_on || !reg_rst_n)
      axil_bvalid |-> axil_bresp == OKAY || axil_bresp == SLVERR)
    else fail("axil bresp is OKAY or SLVERR");

  aw_with_w: assert property (@(posedge axil_sample) disable iff (!checks_on || !reg_rst_n)
      axil_awvalid && axil_wvalid |-> axil_awready == axil_wready)
    else fail("axil accepts AW and W in the same cycle");

  b_next_cycle: assert property (@(posedge axil_sample) disable iff (!checks_on || !reg_rst_n)
      axil_awvalid && axil_awready && axil_wvalid && axil_wready |=> axil_bvalid)
    else fail("axil answers a write on B one cycle after it is accepted");

  r_next_cycle: assert property (@(posedge axil_sample) disable iff (!checks_on || !reg_rst_n)
      axil_arvalid && axil_arready |=> axil_rvalid)
    else fail("axil answers a read on R one cycle after it is accepted");

  reg_reset_quiet: assert property (@(posedge axil_sample) disable iff (!checks_on)
      !reg_rst_hist[2] |-> !axil_bvalid && !axil_rvalid)
    else fail("axil bvalid and rvalid low while the register domain is in reset");

  reg_reset_accept: assert property (@(posedge axil_sample) disable iff (!checks_on)
      !reg_rst_hist[1] |-> !(axil_awvalid && axil_awready && axil_wvalid && axil_wready) && !(axil_arvalid && axil_arready))
    else fail("axil accepts nothing while the register domain is in reset");

  core_reset_write: assert property (@(posedge axil_sample) disable iff (!checks_on)
      core_rst_hist[2:0] != 3'b111 |-> !(axil_awvalid && axil_awready && axil_wvalid && axil_wready))
    else fail("axil accepts no write while the core is in reset");

  // one answer per request
  int writes_open = 0;
  int reads_open = 0;

  always @(posedge axil_sample) begin
    if (checks_on) begin
      if (reg_rst_hist[2] == 0) begin
        writes_open = 0;
        reads_open = 0;
      end
      if (axil_bvalid && axil_bready) begin
        if (writes_open == 0) begin
          fail("axil write response without a write");
        end else begin
          writes_open--;
        end
      end
      if (axil_rvalid && axil_rready) begin
        if (reads_open == 0) begin
          fail("axil read data without a read");
        end else begin
          reads_open--;
        end
      end
      if (axil_awvalid && axil_awready && axil_wvalid && axil_wready) begin
        writes_open++;
      end
      if (axil_arvalid && axil_arready) begin
        reads_open++;
      end
    end
  end

  // watchdog
  initial begin : watchdog
    forever begin
      #(1000.0);
      if ($realtime > deadline_ns) begin
        $display("watchdog: test %s still running at %0.0f ns (core cycle %0d, %0d replays ended, beat %0d)",
                 test_name, $realtime, core_cycle, packets_done, beat_index);
        errors++;
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  task automatic finish_bench();
    core_wait(200);
    if (expected_replays.size() != 0) begin
      fail($sformatf("%0d expected replays never sent (first %s)", expected_replays.size(),
                     case_name[expected_replays[0]]));
    end
    if (unexpected_beats != 0) begin
      fail($sformatf("%0d unexpected precoder beats", unexpected_beats));
    end
    check_banks_at_end();
    $display("test %s: %0d checks, %0d failed, %0d precoder beats, %0d core cycles", test_name, checks + errors,
             errors, beats_total, core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // tests
  task automatic test_workload();
    int units;
    int order [8] = '{WL0, WL1, WL2, WL3, CB0, BW160A, BW160B, FLAT};
    longint spacing;
    longint steady;
    deadline_ns = 400000.0;
    power_up();
    read_units(units);
    $display("FIGURE butterfly_units %0d", units);
    for (int slot = 0; slot < 4; slot++) begin
      set_window(slot, case_n0[order[slot]]);
    end
    reg_write(ADDR_CTRL, AUTO_REPLAY | DONE_IRQ_EN);
    pc_ready_percent = 97;
    mac_idle_percent = 5;
    foreach (order[i]) begin
      send_report(order[i]);
      expect_replay(order[i]);
    end

    // window start of reused slots
    for (int i = 4; i < 8; i++) begin
      int earlier;
      earlier = order[i];
      for (int j = 0; j < i; j++) begin
        if (case_slot[order[j]] == case_slot[order[i]]) begin
          earlier = order[j];
        end
      end
      while (packet_started[earlier] == 0 && packets_done < 8) begin
        core_wait(64);
      end
      if (case_n0[order[i]] != case_n0[earlier]) begin
        set_window(case_slot[order[i]], case_n0[order[i]]);
      end
    end

    wait_packets(8, 8 * 40000);
    core_wait(64);
    want_ok = 8;
    want_done = 8;
    check_counters("workload");
    check_status("workload", 32'h0F);
    check_reg("workload IRQ_STATUS", ADDR_IRQ_STATUS, 32'h7, 32'h5);
    check_irq_pin("workload", 1);

    steady = 0;
    for (int i = 1; i < packet_end_cycle.size(); i++) begin
      spacing = packet_end_cycle[i] - packet_end_cycle[i - 1];
      $display("segment %0d ends %0d cycles after segment %0d", i, spacing, i - 1);
      if (i >= 2 && spacing > steady) begin
        steady = spacing;
      end
    end
    if (packet_end_cycle.size() == 8) begin
      $display("FIGURE segment_cycles %0d", steady);
      if (steady * units <= 64000) begin
        pass($sformatf("segment_cycles %0d at %0d units is %0d at four, within 16000", steady, units,
                       steady * units / 4));
      end else begin
        fail($sformatf("segment_cycles %0d at %0d units is %0d at four, above 16000", steady, units,
                       steady * units / 4));
      end
    end
  endtask

  task automatic test_ordering();
    logic [7:0] undefined_address [10] = '{8'h34, 8'h38, 8'h3C, 8'h40, 8'h44, 8'h64, 8'h80, 8'h84, 8'hA4, 8'hFC};
    int units;
    logic [1:0] response;
    logic [31:0] data;
    deadline_ns = 400000.0;
    power_up();

    // register map
    read_units(units);
    check_reg("ID at 0x02", 8'h02, 32'hFFFFFFFF, 32'h42460300 | units);
    check_status("idle", 32'h00);
    check_reg("CTRL reset", ADDR_CTRL, 32'hF, 32'h0);
    reg_write(ADDR_CTRL, 32'hFFFFFFFF);
    check_reg("CTRL all ones", ADDR_CTRL, 32'hF, 32'hF);
    reg_write(ADDR_CTRL, 32'hFFFFFFF0);
    check_reg("CTRL upper bits only", ADDR_CTRL, 32'hF, 32'h0);
    reg_write(8'h07, 32'h5);
    check_reg("CTRL through 0x07", ADDR_CTRL, 32'hF, 32'h5);
    reg_write_resp(ADDR_CTRL, 32'h3, response, 4'h0);
    check_value("CTRL write with wstrb 0 answer", response, OKAY);
    check_reg("CTRL after wstrb 0", ADDR_CTRL, 32'hF, 32'h3);
    for (int slot = 0; slot < 4; slot++) begin
      reg_write(ADDR_WINDOW_START + 8'(4 * slot), 32'h20 + 32'(slot * 13));
    end
    for (int slot = 0; slot < 4; slot++) begin
      check_reg($sformatf("WINDOW_START%0d", slot), ADDR_WINDOW_START + 8'(4 * slot), 32'h3F,
                32'h20 + 32'(slot * 13));
    end
    reg_write(ADDR_ID, 32'h0);
    check_reg("ID after a write", ADDR_ID, 32'hFFFFFFFF, 32'h42460300 | units);
    reg_write(ADDR_STATUS, 32'hFF);
    check_status("after a write", 32'h00);
    reg_write(ADDR_REPORTS_OK, 32'hFFFF);
    reg_write(ADDR_REPLAYS_REFUSED, 32'hFFFF);
    check_counters("read-only");
    foreach (undefined_address[i]) begin
      reg_write(undefined_address[i], 32'hFFFFFFFF);
    end
    check_reg("CTRL after undefined writes", ADDR_CTRL, 32'hF, 32'h3);
    check_reg("WINDOW_START0 after undefined writes", ADDR_WINDOW_START, 32'h3F, 32'h20);
    check_status("after undefined writes", 32'h00);
    check_counters("after undefined writes");
    foreach (undefined_address[i]) begin
      check_reg($sformatf("undefined 0x%02h", undefined_address[i]), undefined_address[i], 32'hFFFFFFFF, 32'h0);
    end
    check_reg("REPLAY read", ADDR_REPLAY, 32'hFFFFFFFF, 32'h0);
    check_reg("IRQ_STATUS reset", ADDR_IRQ_STATUS, 32'h7, 32'h0);
    for (int slot = 0; slot < 4; slot++) begin
      set_window(slot, case_n0[slot]);
    end

    // replay of an empty slot
    reg_write(ADDR_CTRL, DONE_IRQ_EN | ERROR_IRQ_EN);
    check_irq_pin("no event", 0);
    reg_write(ADDR_REPLAY, 32'hFFFFFFFE);
    core_wait(200);
    want_refused = 1;
    check_counters("invalid slot");
    check_reg("invalid slot IRQ_STATUS", ADDR_IRQ_STATUS, 32'h7, 32'h2);
    check_irq_pin("invalid slot", 1);
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    check_reg("IRQ_STATUS after clearing DONE", ADDR_IRQ_STATUS, 32'h7, 32'h2);
    reg_write(ADDR_CTRL, DONE_IRQ_EN);
    check_irq_pin("ERROR masked", 0);
    reg_write(ADDR_CTRL, DONE_IRQ_EN | ERROR_IRQ_EN);
    reg_write(ADDR_IRQ_STATUS, 32'h2);
    check_reg("IRQ_STATUS after clearing ERROR", ADDR_IRQ_STATUS, 32'h7, 32'h0);
    check_irq_pin("cleared", 0);

    // replay around an ingest of its slot
    send_report(WL0);
    poll_reg("wl0 ingested", ADDR_STATUS, 32'h1F, 32'h01, 30000);
    want_ok = 1;
    send_report(FLAT);
    wait_mac_beats(20, 4000);
    reg_write(ADDR_REPLAY, 32'h0);
    expect_replay(WL0);
    poll_reg("flat complete", ADDR_REPORTS_OK, 32'hFFFF, 32'h2, 30000);
    want_ok = 2;
    reg_write(ADDR_REPLAY, 32'h0);
    expect_replay(FLAT);
    wait_packets(2, 120000);
    want_done = 2;

    // full queue, events in both phases
    pc_ready_percent = 90;
    pc_steer = 1;
    reg_write(ADDR_REPLAY, 32'h0);
    expect_replay(FLAT);
    wait_beats(16, 4000);
    reg_write(ADDR_REPLAY, 32'h3);
    reg_write(ADDR_REPLAY, 32'h3);
    reg_write(ADDR_REPLAY, 32'h0);
    reg_write(ADDR_REPLAY, 32'h0);
    check_status("four commands wait", 32'h31);
    reg_write(ADDR_REPLAY, 32'h0, SLVERR);
    expect_replay(FLAT);
    expect_replay(FLAT);
    send_report(WL1, BAD_FORMAT);
    send_report(CB0, EARLY_LAST, 0);
    send_report(CB0, EARLY_LAST, 0);
    send_report(WL2, BAD_ROWS);
    send_report(CB0, RESERVED_SET);
    wait_packets(5, 160000);
    want_refused += 3;
    want_done += 3;
    want_dropped += 4;
    want_ok += 1;
    wait_mac_idle(20000);
    poll_reg("cb0 ingested", ADDR_STATUS, 32'h1F, 32'h03, 20000);
    check_counters("full queue");
    check_reg("full queue IRQ_STATUS", ADDR_IRQ_STATUS, 32'h7, 32'h7);
    check_irq_pin("full queue", 1);
    if (packet_end_phase[0] != 0 && packet_end_phase[1] != 0) begin
      pass($sformatf("replays ended in both core phases (%0d before a reg_clk edge, %0d between)",
                     packet_end_phase[1], packet_end_phase[0]));
    end else begin
      fail($sformatf("replays ended in one core phase only (%0d before a reg_clk edge, %0d between)",
                     packet_end_phase[1], packet_end_phase[0]));
    end
    reg_write(ADDR_CTRL, ERROR_IRQ_EN);
    check_irq_pin("ERROR enabled alone", 1);
    reg_write(ADDR_IRQ_STATUS, 32'h2);
    check_reg("IRQ_STATUS with DONE left", ADDR_IRQ_STATUS, 32'h7, 32'h5);
    check_irq_pin("DONE with ERROR_IRQ_EN", 0);
    reg_write(ADDR_CTRL, DONE_IRQ_EN);
    check_irq_pin("DONE with DONE_IRQ_EN", 1);
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    check_irq_pin("full queue cleared", 0);
    pc_steer = 0;

    // auto-replay never overtaken
    pc_ready_percent = 100;
    reg_write(ADDR_CTRL, AUTO_REPLAY | DONE_IRQ_EN);
    send_report(WL0);
    send_report(FLAT);
    send_report(WL0);
    expect_replay(WL0);
    expect_replay(FLAT);
    expect_replay(WL0);
    wait_packets(8, 180000);
    core_wait(64);
    want_ok += 3;
    want_done += 3;
    check_counters("auto-replay");
    check_status("auto-replay", 32'h03);

    // profile kept over an ingest into another slot
    reg_write(ADDR_CTRL, DONE_IRQ_EN);
    send_report(WL2);
    poll_reg("wl2 ingested", ADDR_STATUS, 32'h1F, 32'h07, 30000);
    reg_write(ADDR_REPLAY, 32'h0);
    expect_replay(WL0);
    wait_packets(9, 40000);
    core_wait(64);
    want_ok += 1;
    want_done += 1;
    check_counters("slot 0 after an ingest into slot 2");
  endtask

  // register reads alongside traffic
  bit watch_registers = 0;

  task automatic watch_loop();
    logic [31:0] data;
    int reads;
    int done_before;
    reads = 0;
    while (watch_registers) begin
      if (beat_index > 0) begin
        reg_read(ADDR_STATUS, data);
        if (data[4] != 1 && beat_index > 0) begin
          fail($sformatf("STATUS.BUSY low during a replay (STATUS 0x%02h)", data[7:0]));
        end
      end
      done_before = packets_done;
      reg_read(ADDR_REPLAYS_DONE, data);
      if (data[15:0] > packets_done || data[15:0] + 1 < done_before) begin
        fail($sformatf("REPLAYS_DONE %0d read while %0d replays had ended", data[15:0], packets_done));
      end
      reads += 2;
      core_wait($urandom_range(40));
    end
    pass($sformatf("%0d register reads alongside traffic", reads));
  endtask

  task automatic test_backpressure();
    deadline_ns = 300000.0;
    power_up();
    set_window(1, case_n0[WL1]);
    set_window(2, case_n0[WL2]);
    reg_write(ADDR_CTRL, AUTO_REPLAY);
    pc_stall = 1;
    watch_registers = 1;
    fork
      watch_loop();
    join_none
    send_report(WL1);
    expect_replay(WL1);
    send_report(WL2);
    expect_replay(WL2);
    while (!pc_axis_tvalid) begin
      core_drive();
    end
    core_wait(3000);
    pass("pc_axis_tvalid held 3000 cycles before the first beat");
    pc_stall = 0;
    pc_ready_percent = 50;
    wait_beats(2000, 20000);
    pc_stall = 1;
    core_wait(2500);
    pc_stall = 0;
    pc_ready_percent = 20;
    wait_beats(2600, 20000);
    pc_ready_percent = 100;
    wait_packets(1, 80000);
    pc_ready_percent = 60;
    wait_beats(4000, 20000);
    pc_stall = 1;
    core_wait(4000);
    pc_stall = 0;
    pc_ready_percent = 95;
    wait_packets(2, 80000);
    watch_registers = 0;
    core_wait(64);
    want_ok = 2;
    want_done = 2;
    check_counters("back-pressure");
    check_status("back-pressure", 32'h06);
  endtask

  task automatic test_malformed();
    deadline_ns = 300000.0;
    power_up();
    set_window(1, case_n0[CB0]);
    set_window(3, case_n0[WL3]);
    reg_write(ADDR_CTRL, AUTO_REPLAY | ERROR_IRQ_EN);
    mac_idle_percent = 10;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      send_report(CB0, BAD_FORMAT, bit_index);
    end
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      send_report(CB0, BAD_COLUMNS, bit_index);
      send_report(CB0, BAD_ROWS, bit_index);
    end
    send_report(WL3, BAD_FORMAT, 0);
    send_report(CB0, BAD_KEEP, 40);
    send_report(CB0, BAD_KEEP, 0);
    send_report(CB0, BAD_KEEP, 78);
    send_report(CB0, EARLY_LAST, 30);
    send_report(CB0, EARLY_LAST, 0);
    wait_mac_idle(60000);
    poll_reg("malformed reports dropped", ADDR_REPORTS_DROPPED, 32'hFFFF, 32'd20, 30000);
    want_dropped = 20;
    check_counters("malformed");
    check_status("malformed", 32'h00);
    check_reg("malformed IRQ_STATUS", ADDR_IRQ_STATUS, 32'h7, 32'h2);
    check_irq_pin("malformed", 1);

    // a report without tlast takes the next one with it, as one drop
    send_report(CB0, NO_LAST);
    send_report(WL3);
    send_report(CB0, RESERVED_SET);
    expect_replay(CB0);
    send_report(WL3);
    expect_replay(WL3);
    wait_packets(2, 160000);
    core_wait(64);
    want_dropped += 1;
    want_ok += 2;
    want_done += 2;
    check_counters("missing tlast");
    check_status("missing tlast", 32'h0A);
  endtask

  task automatic test_resets_core();
    logic [31:0] data;
    longint release_cycle;
    int accepted_during;
    deadline_ns = 300000.0;
    power_up();
    check_status("random start", 32'h00);
    check_counters("random start");
    set_window(0, case_n0[WL0]);
    set_window(2, case_n0[WL2]);
    set_window(3, case_n0[WL3]);
    reg_write(ADDR_CTRL, DONE_IRQ_EN | ERROR_IRQ_EN);
    send_report(WL0);
    poll_reg("wl0 ingested", ADDR_STATUS, 32'h1F, 32'h01, 30000);
    want_ok = 1;

    // core reset in mid-replay
    reg_write(ADDR_REPLAY, 32'h0);
    expect_replay(WL0);
    wait_beats(1500, 10000);
    core_reset(4);
    core_wait(16);
    check_status("after a core reset in mid-replay", 32'h00);
    check_counters("after a core reset in mid-replay");
    reg_write(ADDR_REPLAY, 32'h0);
    core_wait(200);
    want_refused = 1;
    check_counters("replay after a core reset");

    // write held over a core reset
    fork
      core_reset(24);
      begin
        core_wait(6);
        check_reg("STATUS during a core reset", ADDR_STATUS, 32'h40, 32'h40);
        reg_write(ADDR_REPLAY, 32'h0);
      end
    join
    release_cycle = core_release_cycle;
    if (write_accept_cycle - release_cycle >= 4 && write_accept_cycle - release_cycle <= 7) begin
      pass($sformatf("write held over a core reset accepted %0d core cycles after the release",
                     write_accept_cycle - release_cycle));
    end else begin
      fail($sformatf("write held over a core reset accepted %0d core cycles after the release, expected 4 to 7",
                     write_accept_cycle - release_cycle));
    end
    core_wait(200);
    want_refused = 2;
    check_counters("write held over a core reset");
    check_reg("IRQ_STATUS after refusals", ADDR_IRQ_STATUS, 32'h7, 32'h6);
    reg_write(ADDR_IRQ_STATUS, 32'h3);

    // core reset between reports
    reg_write(ADDR_CTRL, AUTO_REPLAY | DONE_IRQ_EN | ERROR_IRQ_EN);
    fork
      core_reset(80);
      begin
        core_wait(4);
        send_report(WL0);
        expect_replay(WL0);
      end
    join
    // the read side may hold one beat outside the 16-beat FIFO
    accepted_during = mac_beats_accepted;
    if (accepted_during == FIFO_DEPTH || accepted_during == FIFO_DEPTH + 1) begin
      pass($sformatf("%0d beats taken during a core reset", accepted_during));
    end else begin
      fail($sformatf("%0d beats taken during a core reset, expected %0d or %0d", accepted_during, FIFO_DEPTH,
                     FIFO_DEPTH + 1));
    end
    wait_packets(1, 80000);
    core_wait(64);
    want_ok = 2;
    want_done = 1;
    check_counters("core reset between reports");

    // core reset inside a report
    send_report(WL2);
    wait_mac_beats(60, 20000);
    core_reset(4);
    send_report(WL3);
    expect_replay(WL3);
    wait_beats(3000, 40000);

    // core reset with the precoder stalled
    pc_stall = 1;
    core_wait(300);
    core_reset(4);
    pc_stall = 0;
    core_wait(300);
    want_ok = 3;
    want_dropped = 1;
    check_counters("core reset inside a report");
    check_status("core reset with the precoder stalled", 32'h00);
    check_reg("IRQ_STATUS after an in-report drop", ADDR_IRQ_STATUS, 32'h7, 32'h7);
  endtask

  task automatic test_resets_mac();
    logic [31:0] data;
    deadline_ns = 400000.0;
    power_up();
    check_status("random start", 32'h00);
    check_counters("random start");
    for (int slot = 0; slot < 4; slot++) begin
      set_window(slot, case_n0[slot]);
    end
    set_window(1, case_n0[CB0]);
    reg_write(ADDR_CTRL, AUTO_REPLAY);

    // mac reset in mid-report
    send_report(WL0);
    expect_replay(WL0);
    wait_beats(200, 40000);
    send_report(CB0);
    wait_mac_beats(30, 4000);
    mac_reset(4);
    send_report(CB0);
    expect_replay(CB0);
    wait_packets(2, 120000);
    core_wait(64);
    want_ok = 2;
    want_dropped = 1;
    want_done = 2;
    check_counters("mac reset in mid-report");

    // long mac reset
    fork
      mac_reset(40);
      begin
        core_wait(24);
        check_reg("STATUS during a mac reset", ADDR_STATUS, 32'hC0, 32'h80);
      end
    join
    core_wait(40);
    check_status("after a long mac reset", 32'h03);

    // mac reset swept over a beat's transfer
    reg_write(ADDR_CTRL, 32'h0);
    for (int delay = 0; delay < 8; delay++) begin
      sweep_beat = 24;
      sweep_delay = delay;
      send_report(CB0);
      wait_mac_idle(20000);
      sweep_beat = -1;
      core_wait(80);
      send_report(CB0);
      want_dropped++;
      want_ok++;
      poll_reg($sformatf("report after a mac reset %0d cycles into a transfer", delay), ADDR_REPORTS_OK, 32'hFFFF,
               want_ok, 30000);
      check_reg($sformatf("REPORTS_DROPPED after a mac reset %0d cycles into a transfer", delay),
                ADDR_REPORTS_DROPPED, 32'hFFFF, want_dropped);
    end

    // on the header the cut report may not have opened yet, so it counts at most once
    for (int delay = 0; delay < 4; delay++) begin
      logic [31:0] dropped;
      sweep_beat = 0;
      sweep_delay = delay;
      send_report(CB0);
      wait_mac_idle(20000);
      sweep_beat = -1;
      core_wait(80);
      send_report(CB0);
      want_ok++;
      poll_reg($sformatf("report after a mac reset %0d cycles into the header", delay), ADDR_REPORTS_OK, 32'hFFFF,
               want_ok, 30000);
      reg_read(ADDR_REPORTS_DROPPED, dropped);
      if (dropped[15:0] == want_dropped || (delay > 0 && dropped[15:0] == want_dropped + 1)) begin
        pass($sformatf("REPORTS_DROPPED after a mac reset %0d cycles into the header = %0d", delay, dropped[15:0]));
      end else begin
        fail($sformatf("REPORTS_DROPPED after a mac reset %0d cycles into the header = %0d, expected %0d%s", delay,
                       dropped[15:0], want_dropped, delay > 0 ? " or one more" : ""));
      end
      want_dropped = dropped[15:0];
    end
    reg_write(ADDR_REPLAY, 32'h1);
    expect_replay(CB0);
    wait_packets(3, 80000);
    core_wait(64);
    want_done++;
    check_counters("mac reset sweep");
  endtask

  task automatic test_resets_reg();
    logic [31:0] data;
    logic [1:0] response;
    longint release_cycle;
    deadline_ns = 400000.0;
    power_up();
    check_status("random start", 32'h00);
    check_counters("random start");
    check_reg("STORED_SLOT at random start", ADDR_STATUS, 32'h300, 32'h0);
    check_reg("CTRL at random start", ADDR_CTRL, 32'hF, 32'h0);
    check_reg("IRQ_STATUS at random start", ADDR_IRQ_STATUS, 32'h7, 32'h0);
    for (int slot = 0; slot < 4; slot++) begin
      check_reg($sformatf("WINDOW_START%0d at random start", slot), ADDR_WINDOW_START + 8'(4 * slot), 32'h3F, 0);
    end
    check_irq_pin("random start", 0);
    set_window(1, case_n0[WL1]);
    reg_write(ADDR_CTRL, AUTO_REPLAY | DONE_IRQ_EN | ERROR_IRQ_EN);
    send_report(WL1);
    expect_replay(WL1);
    wait_beats(500, 40000);
    reg_write(ADDR_REPLAY, 32'h1);
    expect_replay(WL1);
    wait_beats(3000, 20000);

    // register reset with responses pending
    master_acquire();
    reg_drive();
    axil_awaddr = ADDR_WINDOW_START + 8'd4;
    axil_wdata = 32'h15;
    master_awvalid = 1;
    master_wvalid = 1;
    master_bready = 0;
    axil_araddr = ADDR_CTRL;
    master_arvalid = 1;
    master_rready = 0;
    reg_drive();
    master_awvalid = 0;
    master_wvalid = 0;
    master_arvalid = 0;
    repeat (3) reg_drive();
    if (axil_bvalid && axil_rvalid) begin
      pass("write response and read data pending before a register reset");
    end else begin
      fail("write response and read data pending before a register reset");
    end
    master_busy = 0;
    reg_reset(3);
    master_bready = 1;
    master_rready = 1;
    release_cycle = core_cycle;
    reg_write(ADDR_WINDOW_START + 8'd4, 32'h05);
    if (write_accept_cycle - release_cycle <= 8) begin
      pass($sformatf("first write after a register reset accepted %0d core cycles after the release",
                     write_accept_cycle - release_cycle));
    end else begin
      fail($sformatf("first write after a register reset accepted %0d core cycles after the release",
                     write_accept_cycle - release_cycle));
    end
    check_reg("CTRL after a register reset", ADDR_CTRL, 32'hF, 32'h0);
    check_irq_pin("after a register reset", 0);
    wait_packets(2, 120000);
    core_wait(64);
    want_done = 2;
    check_counters("register reset in mid-replay");
    check_reg("IRQ_STATUS after a register reset", ADDR_IRQ_STATUS, 32'h7, 32'h1);

    // window start latched at ingest
    reg_write(ADDR_REPLAY, 32'h1);
    expect_replay(WL1);
    wait_packets(3, 60000);
    want_done = 3;

    // all three resets together
    set_window(0, case_n0[WL0]);
    reg_write(ADDR_CTRL, AUTO_REPLAY);
    reg_write(ADDR_REPLAY, 32'h1);
    expect_replay(WL1);
    wait_beats(1000, 20000);
    send_report(WL0);
    wait_mac_beats(40, 4000);
    fork
      core_reset(4);
      reg_reset(3);
      mac_reset(4);
    join
    core_wait(64);
    want_ok = 0;
    want_done = 0;
    want_refused = 0;
    check_reg("REPORTS_OK after all resets", ADDR_REPORTS_OK, 32'hFFFF, 0);
    check_reg("REPLAYS_DONE after all resets", ADDR_REPLAYS_DONE, 32'hFFFF, 0);
    reg_read(ADDR_REPORTS_DROPPED, data);
    if (data[15:0] <= 1) begin
      pass($sformatf("REPORTS_DROPPED after all resets = %0d", data[15:0]));
    end else begin
      fail($sformatf("REPORTS_DROPPED after all resets = %0d, expected 0 or 1", data[15:0]));
    end
    want_dropped = data[15:0];
    check_status("after all resets", 32'h00);
    set_window(0, case_n0[WL0]);
    reg_write(ADDR_CTRL, AUTO_REPLAY);
    send_report(WL0);
    expect_replay(WL0);
    wait_packets(4, 80000);

    // core and mac resets together
    set_window(3, case_n0[WL3]);
    send_report(WL3);
    wait_mac_beats(50, 4000);
    fork
      core_reset(4);
      mac_reset(4);
    join
    core_wait(64);
    reg_read(ADDR_REPORTS_DROPPED, data);
    if (data[15:0] == want_dropped || data[15:0] == want_dropped + 1) begin
      pass($sformatf("REPORTS_DROPPED after core and mac resets = %0d", data[15:0]));
    end else begin
      fail($sformatf("REPORTS_DROPPED after core and mac resets = %0d, expected %0d or %0d", data[15:0],
                     want_dropped, want_dropped + 1));
    end
    want_dropped = data[15:0];
    send_report(WL3);
    expect_replay(WL3);
    wait_packets(5, 80000);
    core_wait(64);
    want_ok = 2;
    want_done = 2;
    check_counters("core and mac resets");
    check_status("core and mac resets", 32'h08);
  endtask

  // REPORT against the profile stores, judged at irq while REPORT_IRQ_EN is the only enable
  localparam int REPORT_LAG = 12;
  bit report_watch = 0;
  logic irq_before = 0;
  int stores_watched = 0;
  bit store_waiting = 0;
  longint irq_rise_cycle = 0;
  longint irq_fall_cycle = 0;
  longint report_offset [2] = '{-1, -1};

  always @(posedge axil_sample) begin
    if (irq === 1'b1 && irq_before !== 1'b1) begin
      irq_rise_cycle = core_cycle;
    end
    if (irq === 1'b0 && irq_before === 1'b1) begin
      irq_fall_cycle = core_cycle;
    end
    if (checks_on && report_watch) begin
      if (ingests_ended != stores_watched) begin
        stores_watched = ingests_ended;
        store_waiting = 1;
      end
      if (irq === 1'b1 && irq_before !== 1'b1) begin
        if (ingests_ended == 0 || core_cycle <= ingest_end_cycle || core_cycle - ingest_end_cycle > REPORT_LAG) begin
          fail($sformatf("irq rose in core cycle %0d, not within %0d cycles after a profile store (last in %0d)",
                         core_cycle, REPORT_LAG, ingest_end_cycle));
        end else begin
          report_offset[ingest_end_cycle % 2] = core_cycle - ingest_end_cycle;
        end
      end
      if (store_waiting && irq === 1'b1) begin
        store_waiting = 0;
      end else if (store_waiting && core_cycle - ingest_end_cycle > REPORT_LAG) begin
        fail($sformatf("irq low %0d core cycles after the profile store in core cycle %0d", REPORT_LAG,
                       ingest_end_cycle));
        store_waiting = 0;
      end
    end else begin
      stores_watched = ingests_ended;
      store_waiting = 0;
    end
    irq_before = irq;
  end

  // IRQ_STATUS is read before STATUS, so a REPORT read as 1 must find SLOT_VALID already set
  task automatic watch_store(string tag, int slot, int limit_cycles, output bit counted_early);
    logic [31:0] reports_ok;
    logic [31:0] irq_status;
    logic [31:0] status;
    logic [15:0] ok_before;
    bit emptied;
    bit stored;
    bit early;
    bit late;
    longint start;
    counted_early = 0;
    emptied = 0;
    stored = 0;
    early = 0;
    late = 0;
    start = core_cycle;
    reg_read(ADDR_REPORTS_OK, reports_ok);
    ok_before = reports_ok[15:0];
    forever begin
      reg_read(ADDR_REPORTS_OK, reports_ok);
      reg_read(ADDR_IRQ_STATUS, irq_status);
      reg_read(ADDR_STATUS, status);
      if (irq_status[2] && !status[slot] && !early) begin
        early = 1;
        fail($sformatf("%s: REPORT read 1 before SLOT_VALID[%0d] (core cycle %0d)", tag, slot, core_cycle));
      end
      if (stored && !irq_status[2]) begin
        late = 1;
        break;
      end
      if (reports_ok[15:0] != ok_before && !irq_status[2] && !status[slot]) begin
        counted_early = 1;
      end
      if (!status[slot]) begin
        emptied = 1;
      end
      if (emptied && status[slot] && irq_status[2]) begin
        break;
      end
      if (emptied && status[slot]) begin
        stored = 1;
      end
      if (core_cycle - start > limit_cycles) begin
        break;
      end
    end
    if (late) begin
      fail($sformatf("%s: REPORT still 0 one read after SLOT_VALID[%0d] read 1", tag, slot));
    end else if (!(emptied && status[slot] && irq_status[2])) begin
      fail($sformatf("%s: REPORT and SLOT_VALID[%0d] not both read 1 within %0d cycles (IRQ_STATUS 0x%02h, STATUS 0x%02h)",
                     tag, slot, limit_cycles, irq_status[7:0], status[7:0]));
    end else if (!early) begin
      pass($sformatf("%s: REPORT read 1 with SLOT_VALID[%0d], never before it", tag, slot));
    end
  endtask

  // every combination of the three enables against the given IRQ_STATUS bits
  task automatic check_irq_enables(string tag, logic [31:0] status_bits);
    logic [31:0] enables;
    logic want;
    int wrong;
    wrong = 0;
    for (int combination = 0; combination < 8; combination++) begin
      enables = 32'(combination) << 1;
      reg_write(ADDR_CTRL, enables);
      want = |(status_bits & (enables >> 1));
      reg_sample();
      if (irq !== want) begin
        wrong++;
        $display("irq = %0d with CTRL 0x%02h and IRQ_STATUS 0x%02h, expected %0d", irq, enables[7:0],
                 status_bits[7:0], want);
      end
    end
    if (wrong == 0) begin
      pass($sformatf("%s: irq for all eight enable settings", tag));
    end else begin
      fail($sformatf("%s: irq wrong for %0d of eight enable settings", tag, wrong));
    end
  endtask

  // the clear is aimed when the ingest's first profile write is seen, from the span of earlier
  // ingests and the irq offset already seen for a store in the same core phase
  longint clear_offset = -1;

  task automatic clear_at_store(int shift, output bit aimed);
    longint predicted_end;
    longint event_sample;
    longint fall_sample;
    longint accept_cycle;
    longint last_sample;
    logic [1:0] response;
    logic [31:0] irq_status;
    logic want;
    int started;
    int ended;
    int samples;
    int wrong;
    string what;
    started = ingests_started;
    ended = ingests_ended;
    while (ingests_started == started) begin
      @(posedge core_clk);
    end
    predicted_end = ingest_start_cycle + ingest_span;
    aimed = (report_offset[predicted_end % 2] > 0);
    if (!aimed) begin
      $display("note: no irq offset yet for a store in core phase %0d, so this store only measures it",
               predicted_end % 2);
      reg_write(ADDR_IRQ_STATUS, IRQ_REPORT);
      while (ingests_ended == ended) begin
        @(posedge core_clk);
      end
      core_wait(2 * REPORT_LAG);
      return;
    end

    event_sample = predicted_end + report_offset[predicted_end % 2];
    fall_sample = event_sample + 2 * shift;
    accept_cycle = fall_sample - clear_offset;
    last_sample = event_sample + 2 * REPORT_LAG;
    while (core_cycle < accept_cycle - 40) begin
      @(posedge core_clk);
    end
    samples = 0;
    wrong = 0;
    fork
      reg_write_resp(ADDR_IRQ_STATUS, IRQ_REPORT, response, 4'hF, accept_cycle);
      while (core_cycle < last_sample) begin
        reg_sample();
        if (fall_sample <= event_sample) begin
          want = (core_cycle < fall_sample || core_cycle >= event_sample);
        end else begin
          want = (core_cycle < fall_sample);
        end
        samples++;
        if (irq !== want) begin
          wrong++;
          $display("irq = %0d in core cycle %0d, expected %0d (clear shows in %0d, store event in %0d)", irq,
                   core_cycle, want, fall_sample, event_sample);
        end
      end
    join
    aimed = (write_accept_cycle == accept_cycle && ingest_end_cycle == predicted_end);
    if (!aimed) begin
      $display("note: clear accepted in core cycle %0d for %0d, store in %0d for %0d; tried again", write_accept_cycle,
               accept_cycle, ingest_end_cycle, predicted_end);
      return;
    end

    reg_read(ADDR_IRQ_STATUS, irq_status);
    case (shift)
      -1: what = "clear one register cycle before the store event";
      0: what = "clear and store event in the same register cycle";
      default: what = "clear one register cycle after the store event";
    endcase
    if (wrong == 0 && irq_status[2] == (shift <= 0)) begin
      pass($sformatf("%s: irq over %0d cycles, then REPORT = %0d", what, samples, irq_status[2]));
    end else begin
      fail($sformatf("%s: irq wrong in %0d of %0d cycles, then REPORT = %0d, expected %0d", what, wrong, samples,
                     irq_status[2], shift <= 0));
    end
  endtask

  // the ingest is repeated from the same state, so its last profile write comes ingest_span cycles
  // after its first. SLOT_VALID is set STORE_LAG edges after the core edge at which the bank pins show
  // that write. The lag was measured once with the bench reading the slot valid bits inside the block,
  // which sign-off does not allow in the committed bench.
  localparam int STORE_LAG = 2;

  task automatic core_reset_at_store(int lead, string what, logic [31:0] want);
    int started;
    longint predicted_end;
    longint store_edge;
    reg_write(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_ERROR | IRQ_REPORT);
    check_reg($sformatf("%s: IRQ_STATUS before", what), ADDR_IRQ_STATUS, 32'h7, 32'h0);
    started = ingests_started;
    send_report(CB0);
    while (ingests_started == started) begin
      @(posedge core_clk);
    end
    predicted_end = ingest_start_cycle + ingest_span;
    store_edge = predicted_end + STORE_LAG;
    while (core_cycle < store_edge - lead - 2) begin
      @(posedge core_clk);
    end
    core_reset(4);
    core_wait(40);
    if (ingests_ended == 0 || ingest_end_cycle != predicted_end) begin
      fail($sformatf("%s: aim missed, last profile write in core cycle %0d, expected in %0d", what, ingest_end_cycle,
                     predicted_end));
      return;
    end
    pass($sformatf("%s: SLOT_VALID[1] set in core cycle %0d, core_rst_n sampled low in %0d", what, store_edge,
                   store_edge - lead));
    check_reg($sformatf("%s: IRQ_STATUS", what), ADDR_IRQ_STATUS, 32'h7, want);
    check_status($sformatf("%s:", what), 32'h00);
    check_irq_pin($sformatf("%s:", what), want[2]);
  endtask

  task automatic test_report_irq();
    int units;
    int shifts [3] = '{-1, 0, 1};
    int shift_index;
    int sent;
    int base;
    int started;
    int ended;
    bit counted_early;
    bit aimed;
    logic [31:0] data;
    logic [15:0] ok_before;
    logic [15:0] dropped_before;
    longint release_cycle;
    longint reset_start;
    deadline_ns = 250000.0;
    power_up();

    // register fields
    read_units(units);
    check_reg("CTRL reset", ADDR_CTRL, 32'hF, 32'h0);
    check_reg("IRQ_STATUS reset", ADDR_IRQ_STATUS, 32'h7, 32'h0);
    reg_write(ADDR_CTRL, REPORT_IRQ_EN);
    check_reg("CTRL with REPORT_IRQ_EN", ADDR_CTRL, 32'hF, REPORT_IRQ_EN);
    check_irq_pin("REPORT_IRQ_EN without REPORT", 0);

    // first store
    report_watch = 1;
    send_report(CB0);
    watch_store("cb0", 1, 20000, counted_early);
    if (counted_early) begin
      pass("REPORTS_OK counted cb0 while REPORT and SLOT_VALID[1] read 0");
    end else begin
      fail("REPORTS_OK never read ahead of the store of cb0");
    end
    check_irq_pin("after the first store", 1);

    // RW1C clear of REPORT
    reg_write(ADDR_IRQ_STATUS, IRQ_REPORT);
    core_wait(8);
    clear_offset = irq_fall_cycle - write_accept_cycle;
    if (irq === 1'b0 && clear_offset > 0 && clear_offset < 8) begin
      pass($sformatf("irq low %0d core cycles after the clear of REPORT was accepted", clear_offset));
    end else if (irq_fall_cycle < write_accept_cycle) begin
      fail($sformatf("irq = %0d after the clear of REPORT, with no fall since its accept edge", irq));
    end else begin
      fail($sformatf("irq = %0d after the clear of REPORT, falling %0d core cycles after its accept edge", irq,
                     clear_offset));
    end
    check_reg("IRQ_STATUS after clearing REPORT", ADDR_IRQ_STATUS, 32'h7, 32'h0);

    // ingest while a replay runs
    reg_write(ADDR_REPLAY, 32'h1);
    expect_replay(CB0);
    wait_beats(64, 4000);
    send_report(WL3);
    watch_store("wl3 behind a replay", 3, 40000, counted_early);
    if (counted_early) begin
      pass("REPORTS_OK counted wl3 during the replay while REPORT and SLOT_VALID[3] read 0");
    end else begin
      fail("REPORTS_OK never read ahead of the store of wl3 behind a replay");
    end
    if (beat_index == 0 && packets_done == 1) begin
      pass("wl3 stored after the replay ended");
    end else begin
      fail($sformatf("wl3 stored with %0d replays ended (beat %0d)", packets_done, beat_index));
    end

    // RW1C with all three bits set
    report_watch = 0;
    reg_write(ADDR_REPLAY, 32'h2);
    core_wait(200);
    check_reg("IRQ_STATUS with DONE, ERROR and REPORT", ADDR_IRQ_STATUS, 32'h7, 32'h7);
    reg_write(ADDR_IRQ_STATUS, 32'h0);
    check_reg("IRQ_STATUS after writing 0", ADDR_IRQ_STATUS, 32'h7, 32'h7);
    reg_write(ADDR_IRQ_STATUS, 32'hFFFFFFF8);
    check_reg("IRQ_STATUS after writing bits 31:3", ADDR_IRQ_STATUS, 32'h7, 32'h7);
    check_irq_enables("DONE, ERROR and REPORT", 32'h7);
    reg_write(ADDR_IRQ_STATUS, IRQ_REPORT);
    check_reg("IRQ_STATUS after clearing REPORT alone", ADDR_IRQ_STATUS, 32'h7, 32'h3);
    check_irq_enables("DONE and ERROR", 32'h3);
    reg_write(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_ERROR);
    check_reg("IRQ_STATUS after clearing DONE and ERROR", ADDR_IRQ_STATUS, 32'h7, 32'h0);

    // clear in the register cycle of the store event, and one cycle either side
    reg_write(ADDR_CTRL, REPORT_IRQ_EN);
    report_watch = 1;
    base = ingests_started;
    ended = ingests_ended;
    send_report(CB0);
    send_report(CB0);
    sent = 2;
    while (ingests_ended == ended) begin
      core_wait(64);
    end
    shift_index = 0;
    for (int attempt = 0; attempt < 5 && shift_index < 3; attempt++) begin
      if (sent - (ingests_started - base) < 2) begin
        send_report(CB0);
        sent++;
      end
      clear_at_store(shifts[shift_index], aimed);
      if (aimed) begin
        shift_index++;
      end
    end
    if (shift_index < 3) begin
      fail($sformatf("clear aimed at the store event in %0d of three cases", shift_index));
    end

    // register reset alone in mid-traffic
    ended = ingests_ended;
    while (sent - (ingests_started - base) < 1) begin
      send_report(CB0);
      sent++;
    end
    send_report(CB0);
    sent++;
    while (ingests_ended == ended) begin
      core_wait(64);
    end
    report_watch = 0;
    check_reg("IRQ_STATUS after a store", ADDR_IRQ_STATUS, 32'h7, 32'h4);
    check_irq_enables("REPORT alone", 32'h4);
    reg_write(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_ERROR);
    check_reg("IRQ_STATUS after clearing DONE and ERROR only", ADDR_IRQ_STATUS, 32'h7, 32'h4);
    reg_write(ADDR_CTRL, REPORT_IRQ_EN);
    check_irq_pin("before a register reset", 1);
    ended = ingests_ended;
    started = ingests_started;
    while (ingests_started == started) begin
      core_wait(16);
    end
    core_wait(300);
    reg_reset(3);
    release_cycle = core_cycle;
    reg_read(ADDR_CTRL, data);
    check_hex("CTRL in the first read after a register reset", data & 32'hF, 32'h0);
    if (read_accept_cycle - release_cycle <= 8) begin
      pass($sformatf("first read after a register reset accepted %0d core cycles after the release",
                     read_accept_cycle - release_cycle));
    end else begin
      fail($sformatf("first read after a register reset accepted %0d core cycles after the release",
                     read_accept_cycle - release_cycle));
    end
    check_reg("IRQ_STATUS after a register reset", ADDR_IRQ_STATUS, 32'h7, 32'h0);
    check_irq_pin("after a register reset", 0);
    if (ingests_ended == ended) begin
      pass("ingest still running after the register reset");
    end else begin
      fail("ingest ended inside the register reset test window");
    end
    reg_write(ADDR_CTRL, REPORT_IRQ_EN);
    report_watch = 1;
    watch_store("store after a register reset", 1, 20000, counted_early);

    // register reset over a store
    report_watch = 0;
    reg_write(ADDR_IRQ_STATUS, IRQ_REPORT);
    send_report(CB0);
    ended = ingests_ended;
    started = ingests_started;
    while (ingests_started == started) begin
      core_wait(16);
    end
    while (core_cycle < ingest_start_cycle + ingest_span - 200) begin
      core_wait(16);
    end
    reg_drive();
    reg_rst_n = 0;
    reset_start = core_cycle;
    while (ingests_ended == ended || core_cycle < ingest_end_cycle + 40) begin
      reg_drive();
    end
    reg_rst_n = 1;
    if (ingest_end_cycle > reset_start + 4) begin
      pass($sformatf("store in core cycle %0d inside a register reset from %0d to %0d", ingest_end_cycle, reset_start,
                     core_cycle));
    end else begin
      fail($sformatf("store in core cycle %0d not inside the register reset from %0d", ingest_end_cycle, reset_start));
    end
    check_reg("IRQ_STATUS after a store inside a register reset", ADDR_IRQ_STATUS, 32'h7, 32'h0);
    check_status("after a store inside a register reset", 32'h0A);
    check_irq_pin("after a store inside a register reset", 0);
    check_reg("STORED_SLOT after a store inside a register reset", ADDR_STATUS, 32'h300, 32'h0);

    // core reset between tlast and the store
    reg_write(ADDR_CTRL, REPORT_IRQ_EN);
    report_watch = 1;
    reg_read(ADDR_REPORTS_OK, data);
    ok_before = data[15:0];
    send_report(CB0);
    ended = ingests_ended;
    started = ingests_started;
    while (ingests_started == started) begin
      core_wait(16);
    end
    core_wait(1000);
    core_reset(4);
    core_wait(3000);
    check_value("stores after a core reset inside an ingest", ingests_ended - ended, 0);
    check_reg("REPORTS_OK after a core reset inside an ingest", ADDR_REPORTS_OK, 32'hFFFF, 32'(ok_before) + 1);
    check_reg("IRQ_STATUS after a core reset inside an ingest", ADDR_IRQ_STATUS, 32'h7, 32'h0);
    check_status("after a core reset inside an ingest", 32'h00);

    // MAC reset between tlast and the store
    reg_read(ADDR_REPORTS_DROPPED, data);
    dropped_before = data[15:0];
    ended = ingests_ended;
    mac_hold_beat = report_length(CB0) - 1;
    mac_hold_release = 0;
    send_report(CB0);
    wait_mac_beats(mac_hold_beat, 20000);
    core_wait(2000);
    mac_hold_release = 1;
    while (mac_busy) begin
      @(posedge core_clk);
    end
    mac_hold_beat = -1;
    repeat (60) mac_drive();
    mac_reset(4);
    core_wait(3000);
    check_value("stores after a MAC reset behind tlast", ingests_ended - ended, 0);
    check_reg("REPORTS_DROPPED after a MAC reset behind tlast", ADDR_REPORTS_DROPPED, 32'hFFFF,
              32'(dropped_before) + 1);
    check_reg("REPORTS_OK after a MAC reset behind tlast", ADDR_REPORTS_OK, 32'hFFFF, 32'(ok_before) + 1);
    check_reg("IRQ_STATUS after a MAC reset behind tlast", ADDR_IRQ_STATUS, 32'h7, IRQ_ERROR);
    check_status("after a MAC reset behind tlast", 32'h00);

    // next report after both resets
    send_report(CB0);
    watch_store("store after the core and MAC resets", 1, 20000, counted_early);
    report_watch = 0;

    // core reset at the store
    core_reset_at_store(1, "core reset sampled low one edge before the store", 32'h0);
    core_reset_at_store(0, "core reset sampled low at the store", IRQ_REPORT);
  endtask

  // STORED_SLOT against the profile stores
  // A STATUS read accepted at reg_clk edge e must show the new slot valid once e is past the store
  // edge t, and the new slot in STORED_SLOT once e is past REPORT's edge. The port takes a read in
  // every second reg_clk cycle only, so the reads around one store fall on one of two alignments,
  // and each phase is judged with both.
  localparam logic [31:0] STORED_SLOT = 32'h300;
  localparam int SLOT_CASE [4] = '{WL0, CB0, WL2, WL3};

  int reg_edge_parity = -1;
  longint stream_edge [$];
  logic [31:0] stream_value [$];
  int stored_previous = 0;
  int stored_phase_seen [4][2];
  int stream_alignment_seen [2][2];

  always @(posedge axil_clk) begin
    reg_edge_parity = int'(core_cycle % 2);
  end

  function automatic bit is_reg_edge(longint edge_number);
    return reg_edge_parity >= 0 && int'(edge_number % 2) == reg_edge_parity;
  endfunction

  // reads of one address held back to back, the first accepted at first_edge
  task automatic read_stream(logic [7:0] address, longint first_edge, longint last_edge);
    bit waiting;
    stream_edge.delete();
    stream_value.delete();
    master_acquire();
    reg_drive();
    while (core_cycle + 2 < first_edge) begin
      reg_drive();
    end
    axil_araddr = address;
    master_arvalid = 1;
    waiting = 0;
    forever begin
      reg_sample();
      if (waiting && axil_rvalid) begin
        stream_value.push_back(axil_rdata);
        waiting = 0;
      end
      if (master_arvalid && axil_arready) begin
        stream_edge.push_back(core_cycle + 1);
        waiting = 1;
      end
      reg_drive();
      if (stream_edge.size() != 0 && stream_edge[$] + 4 > last_edge) begin
        master_arvalid = 0;
      end
      if (!master_arvalid && !waiting) begin
        break;
      end
    end
    master_busy = 0;
  endtask

  // started and ended are the bench's ingest counts once this store's ingest has started and ended.
  // They differ by the ingests that core resets have cut.
  task automatic stored_watch(string tag, int slot, int started, int ended, bit report_set);
    longint start;
    longint predicted_end;
    longint store_edge;
    longint report_edge;
    longint first_edge;
    logic [31:0] value;
    string offsets;
    string valid_bits;
    string slots;
    int phase;
    int alignment;
    int wrong;
    start = core_cycle;
    while (ingests_started < started && core_cycle - start < 40000) begin
      @(posedge core_clk);
    end
    if (ingests_started != started) begin
      fail($sformatf("%s: ingest %0d into slot %0d started within 40000 core cycles (%0d started)", tag, started, slot,
                     ingests_started));
      return;
    end

    predicted_end = ingest_start_cycle + ingest_span;
    store_edge = predicted_end + STORE_LAG;
    report_edge = is_reg_edge(store_edge + 2) ? store_edge + 2 : store_edge + 3;
    phase = int'(report_edge - store_edge - 2);
    alignment = (stream_alignment_seen[phase][0] > stream_alignment_seen[phase][1]) ? 1 : 0;
    first_edge = report_edge - 8 + 2 * alignment;
    if (core_cycle + 40 > first_edge) begin
      fail($sformatf("%s: store into slot %0d seen too late to aim the reads", tag, slot));
      return;
    end
    while (core_cycle < first_edge - 20) begin
      @(posedge core_clk);
    end
    read_stream(ADDR_STATUS, first_edge, report_edge + 4 + 2 * alignment);
    while (ingests_ended < ended && core_cycle - start < 40000) begin
      @(posedge core_clk);
    end
    if (ingests_ended != ended || ingest_end_cycle != predicted_end) begin
      fail($sformatf("%s: aim missed, last profile write in core cycle %0d, expected in %0d", tag, ingest_end_cycle,
                     predicted_end));
      return;
    end
    if (stream_edge.size() == 0 || stream_edge[0] != first_edge || stream_value.size() != stream_edge.size()) begin
      fail($sformatf("%s: STATUS reads accepted from core edge %0d, aimed at %0d", tag,
                     (stream_edge.size() != 0) ? stream_edge[0] : -1, first_edge));
      return;
    end

    wrong = 0;
    offsets = "";
    valid_bits = "";
    slots = "";
    foreach (stream_edge[i]) begin
      int want_slot;
      bit want_valid;
      value = stream_value[i];
      want_slot = (stream_edge[i] > report_edge) ? slot : stored_previous;
      want_valid = (stream_edge[i] > store_edge);
      if (value[9:8] !== 2'(want_slot) || value[slot] !== want_valid) begin
        wrong++;
      end
      offsets = {offsets, $sformatf(" %s%0d", (stream_edge[i] < store_edge) ? "-" : "+",
                                    (stream_edge[i] < store_edge) ? store_edge - stream_edge[i] : stream_edge[i] - store_edge)};
      valid_bits = {valid_bits, $sformatf(" %0d", value[slot])};
      slots = {slots, $sformatf(" %0d", value[9:8])};
    end
    if (wrong == 0) begin
      pass($sformatf("%s: STATUS at t%s, REPORT at t + %0d, gives SLOT_VALID[%0d]%s and STORED_SLOT%s", tag, offsets,
                     2 + phase, slot, valid_bits, slots));
    end else begin
      fail($sformatf("%s: STATUS at t%s, REPORT at t + %0d, gives SLOT_VALID[%0d]%s and STORED_SLOT%s, %0d read%s wrong",
                     tag, offsets, 2 + phase, slot, valid_bits, slots, wrong, (wrong == 1) ? "" : "s"));
    end
    // the monitor stamps a rise of irq one core cycle after the reg_clk edge that set it
    if (!report_set && irq_rise_cycle - 1 == report_edge) begin
      pass($sformatf("%s: irq set at t + %0d", tag, 2 + phase));
    end else if (!report_set) begin
      fail($sformatf("%s: irq set at t + %0d, expected t + %0d", tag, irq_rise_cycle - 1 - store_edge, 2 + phase));
    end
    check_reg($sformatf("%s: STORED_SLOT after the store", tag), ADDR_STATUS, STORED_SLOT, 32'(slot) << 8);
    stored_phase_seen[slot][phase]++;
    stream_alignment_seen[phase][alignment]++;
    stored_previous = slot;
  endtask

  task automatic stored_single(string tag, int slot, bit report_set = 0);
    int started;
    int ended;
    started = ingests_started;
    ended = ingests_ended;
    send_report(SLOT_CASE[slot]);
    stored_watch(tag, slot, started + 1, ended + 1, report_set);
  endtask

  // two stores one ingest apart, behind a replay that holds the transform until both ingests wait
  // The transform ends a replay a fixed number of cycles after the precoder takes beats again, so
  // the precoder stalls each replay near its end, long enough to fill the egress, and releases it in
  // alternate core phases. This puts the stores of successive pairs in opposite phases.
  localparam int HOLD_BEAT = REPLAY_BEATS - 1024;
  localparam int HOLD_CYCLES = 400;
  int pairs_stored = 0;
  bit pair_queued = 0;

  task automatic hold_replay_end(bit release_phase);
    longint stall_start;
    while (beat_index < HOLD_BEAT) begin
      @(negedge core_clk);
    end
    pc_stall = 1;
    stall_start = core_cycle;
    while (!pair_queued || core_cycle - stall_start < HOLD_CYCLES || enable_seen != release_phase) begin
      @(negedge core_clk);
    end
    pc_stall = 0;
  endtask

  task automatic stored_pair(int holder, int first, int second, bit keep_report = 0);
    logic [31:0] data;
    int started;
    int ended;
    reg_read(ADDR_REPORTS_OK, data);
    started = ingests_started;
    ended = ingests_ended;
    reg_write(ADDR_REPLAY, 32'(holder));
    expect_replay(SLOT_CASE[holder]);
    send_report(SLOT_CASE[first]);
    send_report(SLOT_CASE[second]);
    pair_queued = 0;
    fork
      hold_replay_end(pairs_stored[0]);
    join_none
    pairs_stored++;
    poll_reg($sformatf("slots %0d and %0d queued behind a replay of slot %0d", first, second, holder), ADDR_REPORTS_OK,
             32'hFFFF, (data + 2) & 32'hFFFF, 40000);
    pair_queued = 1;
    stored_watch($sformatf("slot %0d behind a replay", first), first, started + 1, ended + 1, 0);
    reg_write(ADDR_IRQ_STATUS, IRQ_REPORT);
    stored_watch($sformatf("slot %0d one ingest after slot %0d", second, first), second, started + 2, ended + 2, 0);
    if (!keep_report) begin
      reg_write(ADDR_IRQ_STATUS, IRQ_REPORT);
    end
  endtask

  task automatic test_stored_slot();
    deadline_ns = $realtime + 200000.0;
    reg_write(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_ERROR | IRQ_REPORT);
    reg_write(ADDR_CTRL, REPORT_IRQ_EN);
    for (int slot = 0; slot < 4; slot++) begin
      set_window(slot, case_n0[SLOT_CASE[slot]]);
    end

    // the last store of the report interrupt test was into slot 1
    check_reg("STORED_SLOT before", ADDR_STATUS, STORED_SLOT, 32'h100);
    stored_previous = 1;
    stored_single("first store into slot 3", 3);
    reg_write(ADDR_IRQ_STATUS, IRQ_REPORT);

    // stores one ingest apart, in both phases
    stored_pair(3, 0, 1);
    stored_pair(3, 0, 1);
    stored_pair(0, 2, 3);
    stored_pair(0, 2, 3, 1);

    // core reset, then a store while REPORT is still 1
    core_reset(4);
    core_wait(16);
    check_reg("STORED_SLOT and SLOT_VALID after a core reset", ADDR_STATUS, STORED_SLOT | 32'hF, 32'h300);
    check_reg("REPORT after a core reset", ADDR_IRQ_STATUS, IRQ_REPORT, IRQ_REPORT);
    stored_single("store into slot 1 after a core reset, REPORT still 1", 1, 1);

    // register reset, then a store
    reg_reset(3);
    check_reg("STORED_SLOT and SLOT_VALID after a register reset", ADDR_STATUS, STORED_SLOT | 32'hF, 32'h002);
    stored_previous = 0;
    reg_write(ADDR_CTRL, REPORT_IRQ_EN);
    set_window(2, case_n0[WL2]);
    stored_single("store into slot 2 after a register reset", 2);

    // coverage of slots, phases and read edges
    for (int slot = 0; slot < 4; slot++) begin
      if (stored_phase_seen[slot][0] != 0 && stored_phase_seen[slot][1] != 0) begin
        pass($sformatf("STORED_SLOT judged after stores into slot %0d in both reg_clk phases", slot));
      end else begin
        fail($sformatf("STORED_SLOT judged after stores into slot %0d with REPORT at t + 2 and t + 3: %0d and %0d times",
                       slot, stored_phase_seen[slot][0], stored_phase_seen[slot][1]));
      end
    end
    for (int phase = 0; phase < 2; phase++) begin
      if (stream_alignment_seen[phase][0] != 0 && stream_alignment_seen[phase][1] != 0) begin
        pass($sformatf("STATUS read at every reg_clk edge from REPORT's edge - 8 to + 6 with REPORT at t + %0d", 2 + phase));
      end else begin
        fail($sformatf("STATUS reads with REPORT at t + %0d on one alignment only (%0d and %0d stores)", 2 + phase,
                       stream_alignment_seen[phase][0], stream_alignment_seen[phase][1]));
      end
    end
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    load_cases();
    if (errors != 0) begin
      finish_bench();
    end
    case (test_name)
      "workload": test_workload();
      "ordering": test_ordering();
      "backpressure": test_backpressure();
      "malformed": test_malformed();
      "resets_core": test_resets_core();
      "resets_mac": test_resets_mac();
      "resets_reg": test_resets_reg();
      "report_irq": begin
        test_report_irq();
        test_stored_slot();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
