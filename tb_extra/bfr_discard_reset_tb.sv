module bfr_discard_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real DRIVE_SKEW = 0.15;
  localparam real MAC_SKEW = 0.3;
  localparam int WINDOW = 120;
  localparam int REPORT_BEATS = 79;
  localparam int BAD_KEEP_BEAT = 20;
  localparam int FIFO_HOLD = 17;
  localparam int COUNT_TIMEOUT = 40000;

  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h10;
  localparam logic [7:0] ADDR_REPORTS_OK = 8'h14;
  localparam logic [7:0] ADDR_REPORTS_DROPPED = 8'h18;
  localparam logic [31:0] ERROR_IRQ_EN = 32'h4;

  logic core_clk = 0;
  logic mac_clk = 0;
  logic reg_clk_en;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;
  logic mac_rst_n = 0;
  logic irq;

  logic [63:0] fb_axis_tdata = '0;
  logic [7:0] fb_axis_tkeep = '0;
  logic fb_axis_tlast = 0;
  logic fb_axis_tvalid = 0;
  logic fb_axis_tready;

  logic [63:0] pc_axis_tdata;
  logic [15:0] pc_axis_tuser;
  logic pc_axis_tlast;
  logic pc_axis_tvalid;
  logic pc_axis_tready;

  logic [7:0] axil_awaddr = '0;
  logic axil_awvalid = 0;
  logic axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = 4'hF;
  logic axil_wvalid = 0;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready;
  logic [7:0] axil_araddr = '0;
  logic axil_arvalid = 0;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready;

  logic [7:0] scan_out;

  // partners follow their domain's reset
  assign pc_axis_tready = core_rst_n;
  assign axil_bready = reg_rst_n;
  assign axil_rready = reg_rst_n;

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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  int errors = 0;
  int checks = 0;

  function automatic void check(bit good, string what);
    checks++;
    if (good) begin
      $display("check %s: pass", what);
    end else begin
      errors++;
      $display("check %s: FAIL", what);
    end
  endfunction

  // core clock and register phase
  // core edge n is the rising edge at which core_cycle becomes n. reg_clk rises at edge n when
  // reg_clk_en was high at edge n - 1, and reg_phase chooses which parity that is.
  real core_period = 0.892857;
  longint core_cycle = 0;
  int reg_phase = 0;

  initial begin
    real half;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("reg_phase=%d", reg_phase));
    reg_clk_en = reg_phase[0];
    half = core_period / 2.0;
    #2.0;
    for (longint n = 1; ; n++) begin
      core_clk = 1;
      core_cycle = n;
      #(2.0 + real'(2 * n - 1) * half - $realtime);
      core_clk = 0;
      #(2.0 + real'(2 * n) * half - $realtime);
    end
  end

  always @(posedge core_clk) begin
    reg_clk_en <= ~reg_clk_en;
  end

  function automatic bit is_reg_edge(longint edge_number);
    return (edge_number % 2) != (longint'(reg_phase) % 2);
  endfunction

  real mac_start = 2.3713;

  initial begin
    real half;
    void'($value$plusargs("mac_start_ns=%f", mac_start));
    half = 1.5625 / 2.0;
    #(mac_start);
    for (longint n = 1; ; n++) begin
      mac_clk = 1;
      #(mac_start + real'(2 * n - 1) * half - $realtime);
      mac_clk = 0;
      #(mac_start + real'(2 * n) * half - $realtime);
    end
  end

  // cycle ends
  // a wait ends a little after a falling core edge. What is driven then is sampled at the next
  // rising edge, and a reg_clk output read then is the value that the next reg_clk edge samples.
  task automatic next_cycle();
    @(negedge core_clk);
    #(DRIVE_SKEW);
  endtask

  task automatic next_reg_cycle();
    next_cycle();
    while (!is_reg_edge(core_cycle)) begin
      next_cycle();
    end
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data, output logic [1:0] response);
    int waited;
    response = 2'bxx;
    next_reg_cycle();
    axil_awaddr = address;
    axil_wdata = data;
    axil_awvalid = 1;
    axil_wvalid = 1;
    waited = 0;
    while (!(axil_awready && axil_wready) && waited < WINDOW) begin
      next_reg_cycle();
      waited++;
    end
    next_reg_cycle();
    axil_awvalid = 0;
    axil_wvalid = 0;
    waited = 0;
    while (!axil_bvalid && waited < WINDOW) begin
      next_reg_cycle();
      waited++;
    end
    if (axil_bvalid) begin
      response = axil_bresp;
    end
    next_reg_cycle();
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data, output bit taken);
    int waited;
    data = 'x;
    taken = 0;
    next_reg_cycle();
    axil_araddr = address;
    axil_arvalid = 1;
    waited = 0;
    while (!axil_arready && waited < WINDOW) begin
      next_reg_cycle();
      waited++;
    end
    next_reg_cycle();
    axil_arvalid = 0;
    waited = 0;
    while (!axil_rvalid && waited < WINDOW) begin
      next_reg_cycle();
      waited++;
    end
    if (axil_rvalid) begin
      data = axil_rdata;
      taken = 1;
    end
    next_reg_cycle();
  endtask

  task automatic read_check(logic [7:0] address, logic [31:0] mask, logic [31:0] expected, string name);
    logic [31:0] data;
    bit taken;
    reg_read(address, data, taken);
    check(taken && (data & mask) == expected,
          $sformatf("%s reads 0x%08h (mask 0x%08h), expected 0x%08h", name, data, mask, expected));
  endtask

  // reports
  // codebook 0 with 78 beats of angle data; any bit pattern is a valid set of angles
  logic [63:0] report_data [REPORT_BEATS];
  logic [7:0] report_keep [REPORT_BEATS];

  function automatic void build_report(int slot, logic [7:0] format, int bad_keep_beat);
    logic [63:0] pattern;
    pattern = 64'h9E37_79B9_7F4A_7C15 ^ 64'(slot);
    report_data[0] = {46'h0, 3'd7, 3'd1, 2'd0, 2'(slot), format};
    report_keep[0] = 8'hFF;
    for (int beat = 1; beat < REPORT_BEATS; beat++) begin
      pattern ^= pattern << 13;
      pattern ^= pattern >> 7;
      pattern ^= pattern << 17;
      report_data[beat] = pattern;
      report_keep[beat] = 8'hFF;
    end
    if (bad_keep_beat >= 0) begin
      report_keep[bad_keep_beat] = 8'h0F;
    end
  endfunction

  // MAC model
  // every mac_clk cycle offers a beat, and a beat is taken at the rising edge after tready was seen
  int beats_taken = 0;
  longint last_taken_edge = -1;

  task automatic send_report();
    int beat;
    bit accepted;
    beats_taken = 0;
    beat = 0;
    @(posedge mac_clk);
    #(MAC_SKEW);
    while (beat < REPORT_BEATS) begin
      fb_axis_tdata = report_data[beat];
      fb_axis_tkeep = report_keep[beat];
      fb_axis_tlast = (beat == REPORT_BEATS - 1);
      fb_axis_tvalid = 1;
      @(negedge mac_clk);
      accepted = fb_axis_tready;
      @(posedge mac_clk);
      if (accepted) begin
        beat++;
        beats_taken = beat;
      end
      #(MAC_SKEW);
    end
    fb_axis_tvalid = 0;
    fb_axis_tlast = 0;
    last_taken_edge = core_cycle;
  endtask

  // core reset at minimum length
  // Each core edge that samples core_rst_n low is counted. The FIFO and its read register hold at
  // most 17 beats, so when the port has taken n beats the core has read at least n - 17 of them.
  int low_edges = 0;
  bit count_low = 0;

  always @(posedge core_clk) begin
    if (count_low && core_rst_n == 1'b0) begin
      low_edges++;
    end
  end

  task automatic core_reset_at(int beats, int index);
    longint first_edge;
    int taken_first;
    int edges_before;
    while (beats_taken < beats) begin
      next_cycle();
    end
    taken_first = beats_taken;
    first_edge = core_cycle + 1;
    edges_before = low_edges;
    core_rst_n = 0;
    repeat (4) next_cycle();
    core_rst_n = 1;
    $display("core reset %0d: low at core edges %0d to %0d (%0d edges, t = %0.3f ns), port had taken %0d beats at the first and %0d at the last, so the core had read between %0d and %0d",
             index, first_edge, core_cycle, low_edges - edges_before, first_edge * core_period + 2.0 - core_period,
             taken_first, beats_taken, (taken_first > FIFO_HOLD) ? taken_first - FIFO_HOLD : 0, beats_taken);
    check(low_edges - edges_before == 4, $sformatf("core reset %0d sampled low at exactly 4 core edges", index));
    check(taken_first - FIFO_HOLD > BAD_KEEP_BEAT && beats_taken < REPORT_BEATS,
          $sformatf("core reset %0d falls while the core discards (read beats %0d to %0d of 0 to %0d)", index,
                    taken_first - FIFO_HOLD, beats_taken, REPORT_BEATS - 1));
  endtask

  // core resets beside the report
  int reset_beats [$];
  bit resets_started = 0;
  bit resets_done = 0;

  initial begin
    wait (resets_started);
    foreach (reset_beats[i]) begin
      core_reset_at(reset_beats[i], i + 1);
    end
    resets_done = 1;
  end

  // watchdog
  initial begin
    #100000.0;
    $display("check run ended within 100 us: FAIL");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  initial begin
    string test_case;
    logic [31:0] data;
    logic [1:0] response;
    bit taken;
    longint start;

    test_case = "keep";
    void'($value$plusargs("case=%s", test_case));
    case (test_case)
      "keep": begin
        build_report(1, 8'hBF, BAD_KEEP_BEAT);
        reset_beats = '{55};
      end
      "header": begin
        build_report(1, 8'hBE, -1);
        reset_beats = '{55};
      end
      "twice": begin
        build_report(1, 8'hBF, BAD_KEEP_BEAT);
        reset_beats = '{40, 55};
      end
      default: begin
        check(0, $sformatf("plusarg case=%s is keep, header or twice", test_case));
        build_report(1, 8'hBF, BAD_KEEP_BEAT);
        reset_beats = '{55};
      end
    endcase
    $display("case %s, core_clk period %0.6f ns, reg_phase %0d, mac_clk from %0.4f ns", test_case, core_period,
             reg_phase, mac_start);

    // power-up resets well above their minimum lengths, which another bench covers
    repeat (40) next_cycle();
    fork
      begin
        next_cycle();
        core_rst_n = 1;
      end
      begin
        next_reg_cycle();
        reg_rst_n = 1;
      end
      begin
        @(posedge mac_clk);
        #(MAC_SKEW);
        mac_rst_n = 1;
      end
    join
    repeat (16) next_cycle();
    reg_write(ADDR_CTRL, ERROR_IRQ_EN, response);
    check(response === 2'b00, "CTRL write of ERROR_IRQ_EN answered OKAY");
    check(irq === 1'b0, "irq low before the report");
    read_check(ADDR_REPORTS_DROPPED, 32'h0000_FFFF, 32'h0, "REPORTS_DROPPED before the report");
    repeat (16) next_cycle();
    count_low = 1;

    // dropped report with core resets in its discard
    start = core_cycle;
    resets_started = 1;
    send_report();
    wait (resets_done);
    $display("dropped report: sent from core edge %0d, tlast taken by the port at about core edge %0d", start,
             last_taken_edge);
    check(low_edges == 4 * reset_beats.size(), $sformatf("core_rst_n low at %0d core edges in all", low_edges));

    // good report into slot 2
    repeat (40) next_cycle();
    build_report(2, 8'hBF, -1);
    start = core_cycle;
    send_report();
    $display("good report: sent from core edge %0d, tlast taken at about core edge %0d", start, last_taken_edge);
    data = '0;
    while (data[15:0] == 16'd0 && core_cycle - start < COUNT_TIMEOUT) begin
      repeat (60) next_cycle();
      reg_read(ADDR_REPORTS_OK, data, taken);
    end
    $display("good report counted at about core edge %0d", core_cycle);
    check(data[15:0] != 16'd0, $sformatf("good report counted in REPORTS_OK within %0d core cycles", COUNT_TIMEOUT));
    repeat (100) next_cycle();

    read_check(ADDR_REPORTS_DROPPED, 32'h0000_FFFF, 32'h1, "REPORTS_DROPPED");
    read_check(ADDR_REPORTS_OK, 32'h0000_FFFF, 32'h1, "REPORTS_OK");
    read_check(ADDR_IRQ_STATUS, 32'h0000_0002, 32'h2, "IRQ_STATUS.ERROR");
    check(irq === 1'b1, "irq high with ERROR and ERROR_IRQ_EN");

    $display("test discard_reset %s: %0d checks, %0d failed, %0d core cycles", test_case, checks, errors, core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  end

endmodule
