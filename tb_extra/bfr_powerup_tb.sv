module bfr_powerup_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real DRIVE_SKEW = 0.15;
  localparam real MAC_SKEW = 0.3;
  localparam real MAC_PERIOD = 1.5625;
  localparam real CORE_START = 2.0;
  localparam int WINDOW = 120;
  localparam int SETTLE_CYCLES = 200;
  localparam int CORE_RESET_EDGES = 4;
  localparam int REG_RESET_EDGES = 3;
  localparam int MAC_RESET_EDGES = 4;
  localparam int TREADY_BOUND = 16;

  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h10;
  localparam logic [7:0] ADDR_REPORTS_OK = 8'h14;
  localparam logic [7:0] ADDR_REPORTS_DROPPED = 8'h18;
  localparam logic [7:0] ADDR_REPLAYS_DONE = 8'h1C;
  localparam logic [7:0] ADDR_REPLAYS_REFUSED = 8'h20;
  localparam logic [7:0] ADDR_WINDOW_START1 = 8'h28;

  logic core_clk = 0;
  logic mac_clk = 0;
  logic reg_clk_en = 0;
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

  // clocks
  // core edge n is the rising edge at which core_cycle becomes n. reg_clk_en starts at reg_phase,
  // so the register clock rises on core edges 3, 5, 7 ... (reg_phase 0) or 2, 4, 6 ... (reg_phase 1).
  // Whether core edge 1 is also one depends on the start state of the enable register.
  real core_period = 0.892857;
  real mac_phase_ps = 0.0;
  longint core_cycle = 0;
  longint mac_cycle = 0;
  int reg_phase = 0;

  initial begin
    real half;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("reg_phase=%d", reg_phase));
    reg_clk_en = reg_phase[0];
    half = core_period / 2.0;
    #(CORE_START);
    for (longint n = 1; ; n++) begin
      core_clk = 1;
      core_cycle = n;
      #(CORE_START + real'(2 * n - 1) * half - $realtime);
      core_clk = 0;
      #(CORE_START + real'(2 * n) * half - $realtime);
    end
  end

  always @(posedge core_clk) begin
    reg_clk_en <= ~reg_clk_en;
  end

  function automatic bit is_reg_edge(longint edge_number);
    return (edge_number % 2) != (longint'(reg_phase) % 2);
  endfunction

  // mac_clk rises first mac_phase_ps after core edge 1, and may run ahead of it (negative values)
  initial begin
    real start;
    real half;
    void'($value$plusargs("mac_phase_ps=%f", mac_phase_ps));
    start = CORE_START + mac_phase_ps / 1000.0;
    if (start < 0.1) begin
      start = 0.1;
    end
    half = MAC_PERIOD / 2.0;
    #(start);
    for (longint n = 1; ; n++) begin
      mac_clk = 1;
      mac_cycle = n;
      #(start + real'(2 * n - 1) * half - $realtime);
      mac_clk = 0;
      #(start + real'(2 * n) * half - $realtime);
    end
  end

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
    while (!(axil_awready === 1'b1 && axil_wready === 1'b1) && waited < WINDOW) begin
      next_reg_cycle();
      waited++;
    end
    next_reg_cycle();
    axil_awvalid = 0;
    axil_wvalid = 0;
    waited = 0;
    while (axil_bvalid !== 1'b1 && waited < WINDOW) begin
      next_reg_cycle();
      waited++;
    end
    if (axil_bvalid === 1'b1) begin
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
    while (axil_arready !== 1'b1 && waited < WINDOW) begin
      next_reg_cycle();
      waited++;
    end
    next_reg_cycle();
    axil_arvalid = 0;
    waited = 0;
    while (axil_rvalid !== 1'b1 && waited < WINDOW) begin
      next_reg_cycle();
      waited++;
    end
    if (axil_rvalid === 1'b1) begin
      data = axil_rdata;
      taken = !$isunknown(axil_rresp);
    end
    next_reg_cycle();
  endtask

  task automatic read_check(logic [7:0] address, logic [31:0] mask, string name);
    logic [31:0] data;
    bit taken;
    reg_read(address, data, taken);
    check(taken && !$isunknown(data) && (data & mask) == 32'h0,
          $sformatf("%s reads 0x%08h (mask 0x%08h), expected 0", name, data, mask));
  endtask

  // reset edges
  // every rising edge that samples a reset port low is counted, in its own domain
  int core_low_edges = 0;
  int reg_low_edges = 0;
  int mac_low_edges = 0;
  string core_edges_seen = "";
  string reg_edges_seen = "";
  string mac_edges_seen = "";

  always @(posedge core_clk) begin
    if (core_rst_n == 1'b0) begin
      core_low_edges++;
      core_edges_seen = {core_edges_seen, $sformatf(" %0d", core_cycle)};
    end
    if (reg_rst_n == 1'b0 && core_cycle > 1 && is_reg_edge(core_cycle)) begin
      reg_low_edges++;
      reg_edges_seen = {reg_edges_seen, $sformatf(" %0d", core_cycle)};
    end
  end

  always @(posedge mac_clk) begin
    if (mac_rst_n == 1'b0) begin
      mac_low_edges++;
      mac_edges_seen = {mac_edges_seen, $sformatf(" %0d", mac_cycle)};
    end
  end

  // outputs against the resets
  // Each output is judged once its reset has passed the two-stage pipeline: irq from core edge 12,
  // the precoder stream from core edge 3, and fb_axis_tready low from mac edge 3 until two edges
  // after the reset port is released, then high from 16 mac_clk cycles after that release.
  int irq_bad = 0;
  int tvalid_bad = 0;
  int tready_in_reset = 0;
  int tready_late = 0;
  longint mac_release_edge = -1;
  longint tready_first = -1;

  always @(negedge core_clk) begin
    if (core_cycle >= 12 && irq !== 1'b0) begin
      irq_bad++;
    end
    if (core_cycle >= 3 && (pc_axis_tvalid !== 1'b0 || pc_axis_tlast !== 1'b0)) begin
      tvalid_bad++;
    end
  end

  always @(negedge mac_clk) begin
    if (fb_axis_tready !== 1'b0 && mac_cycle >= 3 && (mac_release_edge < 0 || mac_cycle <= mac_release_edge + 1)) begin
      tready_in_reset++;
    end
    if (mac_release_edge < 0 && mac_rst_n == 1'b1) begin
      mac_release_edge = mac_cycle + 1;
    end
    if (mac_release_edge >= 0 && tready_first < 0 && fb_axis_tready === 1'b1) begin
      tready_first = mac_cycle;
    end
    if (mac_release_edge >= 0 && mac_cycle >= mac_release_edge + TREADY_BOUND && fb_axis_tready !== 1'b1) begin
      tready_late++;
    end
  end

  // watchdog
  initial begin
    #5000.0;
    $display("check run ended within 5 us: FAIL");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // resets from time 0 at their minimum lengths
  initial begin
    fork
      begin
        while (core_cycle < CORE_RESET_EDGES) begin
          next_cycle();
        end
        core_rst_n = 1;
      end
      begin
        int seen;
        seen = 0;
        while (seen < REG_RESET_EDGES) begin
          next_cycle();
          if (core_cycle > 1 && is_reg_edge(core_cycle)) begin
            seen++;
          end
        end
        reg_rst_n = 1;
      end
      begin
        repeat (MAC_RESET_EDGES) @(posedge mac_clk);
        #(MAC_SKEW);
        mac_rst_n = 1;
      end
    join
  end

  initial begin
    longint start;
    bit idle;
    logic [31:0] data;
    logic [1:0] response;
    bit taken;

    #(CORE_START / 2.0);
    $display("core_clk period %0.6f ns, mac_clk from %0.3f ns (%0.1f ps after core edge 1), reg_phase %0d", core_period,
             CORE_START + mac_phase_ps / 1000.0, mac_phase_ps, reg_phase);
    while (core_rst_n !== 1'b1 || reg_rst_n !== 1'b1 || mac_rst_n !== 1'b1) begin
      next_cycle();
    end
    start = core_cycle;

    $display("core_rst_n sampled low at core edges%s", core_edges_seen);
    $display("reg_rst_n sampled low at reg_clk edges on core edges%s, and on core edge 1 if the start state enables reg_clk there",
             reg_edges_seen);
    $display("mac_rst_n sampled low at mac_clk edges%s, released at %0.3f ns", mac_edges_seen, $realtime);
    check(core_low_edges == CORE_RESET_EDGES, $sformatf("core_rst_n low at exactly %0d core_clk edges (%0d)",
                                                       CORE_RESET_EDGES, core_low_edges));
    check(reg_low_edges == REG_RESET_EDGES, $sformatf("reg_rst_n low at exactly %0d reg_clk edges after core edge 1 (%0d)",
                                                     REG_RESET_EDGES, reg_low_edges));
    check(mac_low_edges == MAC_RESET_EDGES, $sformatf("mac_rst_n low at exactly %0d mac_clk edges (%0d)",
                                                     MAC_RESET_EDGES, mac_low_edges));

    while (core_cycle < start + SETTLE_CYCLES) begin
      next_cycle();
    end

    read_check(ADDR_REPORTS_OK, 32'h0000_FFFF, "REPORTS_OK");
    read_check(ADDR_REPORTS_DROPPED, 32'h0000_FFFF, "REPORTS_DROPPED");
    read_check(ADDR_REPLAYS_DONE, 32'h0000_FFFF, "REPLAYS_DONE");
    read_check(ADDR_REPLAYS_REFUSED, 32'h0000_FFFF, "REPLAYS_REFUSED");
    read_check(ADDR_IRQ_STATUS, 32'h0000_0007, "IRQ_STATUS");
    read_check(ADDR_STATUS, 32'h0000_03FF, "STATUS");

    idle = !$isunknown({axil_awready, axil_wready, axil_arready, axil_bresp, axil_rresp}) && axil_bvalid === 1'b0
           && axil_rvalid === 1'b0;
    check(idle, "register port outputs known, no response pending");
    check(irq_bad == 0, $sformatf("irq low from core edge 12 on (not at %0d edges)", irq_bad));
    check(tvalid_bad == 0, $sformatf("pc_axis_tvalid and tlast low from core edge 3 on (not at %0d edges)", tvalid_bad));
    check(tready_in_reset == 0, $sformatf("fb_axis_tready low from mac edge 3 to mac edge %0d (not in %0d cycles)",
                                          mac_release_edge + 1, tready_in_reset));
    check(tready_late == 0, $sformatf("fb_axis_tready high from %0d mac_clk cycles after mac edge %0d on (first high after mac edge %0d, low in %0d later cycles)",
                                      TREADY_BOUND, mac_release_edge, tready_first, tready_late));

    // one write after the checks
    // A bench that never writes lets Verilator fold the write channel to constants, and version 5.046
    // then stops with an internal error in the register block.
    reg_write(ADDR_WINDOW_START1, 32'h0000_003F, response);
    reg_read(ADDR_WINDOW_START1, data, taken);
    check(response === 2'b00 && taken && data[5:0] === 6'h3F,
          $sformatf("WINDOW_START1 write answered %b, reads 0x%08h", response, data));

    $display("test powerup: %0d checks, %0d failed, %0d core cycles", checks, errors, core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  end

endmodule
