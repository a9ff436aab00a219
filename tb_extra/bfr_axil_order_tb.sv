module bfr_axil_order_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real DRIVE_SKEW = 0.15;
  localparam int WINDOW = 120;
  localparam int IRQ_TIMEOUT = 4000;

  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_REPLAY = 8'h08;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h10;
  localparam logic [7:0] ADDR_REPLAYS_REFUSED = 8'h20;
  localparam logic [7:0] ADDR_WINDOW_START2 = 8'h2C;
  localparam logic [31:0] IRQ_ERROR = 32'h2;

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

  initial begin
    real half;
    half = 1.5625 / 2.0;
    #2.3713;
    for (longint n = 1; ; n++) begin
      mac_clk = 1;
      #(2.3713 + real'(2 * n - 1) * half - $realtime);
      mac_clk = 0;
      #(2.3713 + real'(2 * n) * half - $realtime);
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

  function automatic longint reg_edges(longint from_edge, longint to_edge);
    return (to_edge - from_edge) / 2;
  endfunction

  // write with both channels together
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

  // write with the channels apart
  int gap = 2;

  // The first channel is presented alone. Once it has transferred, its VALID drops and the other
  // channel is presented so that it can transfer gap reg_clk edges after the first (two by default,
  // with one idle cycle between). BREADY is high throughout, and every reg_clk edge of a long
  // window is watched for B handshakes and for READY of a channel that the port holds.
  task automatic split_write(logic [7:0] address, logic [31:0] data, string order, string name);
    longint never;
    longint ahead;
    longint aw_due;
    longint w_due;
    longint aw_edge;
    longint w_edge;
    longint second_edge;
    longint b_edges [$];
    logic [1:0] b_response;
    int held_ready;
    int ready_with_b;
    bit aw_done;
    bit w_done;

    never = 64'h7fff_ffff_ffff_ffff;
    aw_edge = -1;
    w_edge = -1;
    aw_done = 0;
    w_done = 0;
    held_ready = 0;
    ready_with_b = 0;
    b_response = 2'b00;

    next_reg_cycle();
    ahead = core_cycle + 2;
    aw_due = (order == "w_first") ? never : ahead;
    w_due = (order == "aw_first") ? never : ahead;
    axil_awaddr = address;
    axil_wdata = data;

    for (int step = 0; step < WINDOW; step++) begin
      ahead = core_cycle + 2;
      axil_awvalid = !aw_done && ahead >= aw_due;
      axil_wvalid = !w_done && ahead >= w_due;

      // what the reg_clk edge ahead samples
      if (axil_bvalid && axil_bready) begin
        b_edges.push_back(ahead);
        b_response = axil_bresp;
      end
      if (axil_bvalid && (axil_awready || axil_wready)) begin
        ready_with_b++;
      end
      if ((aw_done && !w_done && axil_awready) || (w_done && !aw_done && axil_wready)) begin
        held_ready++;
      end
      if (axil_awvalid && axil_awready) begin
        aw_done = 1;
        aw_edge = ahead;
        if (order == "aw_first") begin
          w_due = ahead + 2 * gap;
        end
      end
      if (axil_wvalid && axil_wready) begin
        w_done = 1;
        w_edge = ahead;
        if (order == "w_first") begin
          aw_due = ahead + 2 * gap;
        end
      end

      next_reg_cycle();
    end
    axil_awvalid = 0;
    axil_wvalid = 0;

    second_edge = (aw_edge > w_edge) ? aw_edge : w_edge;
    $display("%s, %s: AW taken at core edge %0d, W at %0d, B handshakes at %0d edge(s)%s", name, order, aw_edge,
             w_edge, b_edges.size(), (b_edges.size() > 0) ? $sformatf(", first at %0d", b_edges[0]) : "");
    check(aw_done && w_done, $sformatf("%s, %s: AW and W both transferred within %0d reg_clk cycles", name, order,
                                       WINDOW));
    check(b_edges.size() == 1, $sformatf("%s, %s: exactly one B handshake in %0d reg_clk cycles (seen %0d)", name,
                                         order, WINDOW, b_edges.size()));
    if (b_edges.size() > 0) begin
      check(b_response == 2'b00, $sformatf("%s, %s: BRESP OKAY (%0d)", name, order, b_response));
    end else begin
      check(0, $sformatf("%s, %s: BRESP OKAY (no response)", name, order));
    end
    if (aw_done && w_done && b_edges.size() > 0) begin
      check(reg_edges(second_edge, b_edges[0]) == 1,
            $sformatf("%s, %s: BVALID seen at the reg_clk edge after the second transfer (after %0d)", name, order,
                      reg_edges(second_edge, b_edges[0])));
    end else begin
      check(0, $sformatf("%s, %s: BVALID seen at the reg_clk edge after the second transfer (never)", name, order));
    end
    check(held_ready == 0, $sformatf("%s, %s: READY low on the held channel until the other transfers (high at %0d edges)",
                                     name, order, held_ready));
    check(ready_with_b == 0, $sformatf("%s, %s: AWREADY and WREADY low while BVALID is high (high at %0d edges)",
                                       name, order, ready_with_b));
  endtask

  // irq is never enabled for ERROR here, so it must stay low
  int irq_high = 0;

  always @(negedge core_clk) begin
    if (core_cycle > 40 && irq !== 1'b0) begin
      irq_high++;
    end
  end

  // watchdog
  initial begin
    #40000.0;
    $display("check run ended within 40 us: FAIL");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  initial begin
    string order;
    logic [31:0] data;
    logic [1:0] response;
    bit taken;
    int waited;

    order = "aw_first";
    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("gap=%d", gap));
    if (order != "aw_first" && order != "w_first" && order != "together") begin
      check(0, $sformatf("plusarg order=%s is aw_first, w_first or together", order));
      order = "aw_first";
    end
    if (gap < 1) begin
      check(0, $sformatf("plusarg gap=%0d is at least 1", gap));
      gap = 2;
    end
    $display("order %s, gap %0d reg_clk edges, core_clk period %0.6f ns, reg_phase %0d", order, gap, core_period,
             reg_phase);

    repeat (8) next_cycle();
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
        #0.3;
        mac_rst_n = 1;
      end
    join
    repeat (16) next_cycle();

    // control register
    split_write(ADDR_CTRL, 32'h0000_000A, order, "CTRL");
    read_check(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_000A, "CTRL");

    // window start of slot 2
    split_write(ADDR_WINDOW_START2, 32'h0000_002A, order, "WINDOW_START2");
    read_check(ADDR_WINDOW_START2, 32'h0000_003F, 32'h0000_002A, "WINDOW_START2");

    // error bit from a refused replay, then cleared
    reg_write(ADDR_REPLAY, 32'h3, response);
    check(response === 2'b00, $sformatf("REPLAY of slot 3 answered OKAY (%b)", response));
    waited = 0;
    data = '0;
    while (!data[1] && waited < IRQ_TIMEOUT) begin
      reg_read(ADDR_IRQ_STATUS, data, taken);
      waited += 8;
    end
    check(data[1] === 1'b1, "IRQ_STATUS.ERROR set by the refused replay of an invalid slot");
    read_check(ADDR_REPLAYS_REFUSED, 32'h0000_FFFF, 32'h1, "REPLAYS_REFUSED");
    split_write(ADDR_IRQ_STATUS, IRQ_ERROR, order, "IRQ_STATUS");
    read_check(ADDR_IRQ_STATUS, 32'h0000_0007, 32'h0, "IRQ_STATUS after the write of 1 to ERROR");
    read_check(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_000A, "CTRL at the end");

    check(irq_high == 0, $sformatf("irq low throughout (high at %0d core edges)", irq_high));

    $display("test axil_order %s: %0d checks, %0d failed, %0d core cycles", order, checks, errors, core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  end

endmodule
