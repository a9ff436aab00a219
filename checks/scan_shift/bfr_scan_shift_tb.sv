`timescale 1ns / 1ps

module bfr_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int WINDOW = 256;
  localparam int MAX_CYCLES = 8192;

  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // functional inputs held at rest, resets released, the test enables set
  bfr_top dut (
    .core_clk      (core_clk),
    .mac_clk       (mac_clk),
    .reg_clk_en    (1'b0),
    .core_rst_n    (1'b1),
    .reg_rst_n     (1'b1),
    .mac_rst_n     (1'b1),
    .irq           (),
    .fb_axis_tdata (64'd0),
    .fb_axis_tkeep (8'd0),
    .fb_axis_tlast (1'b0),
    .fb_axis_tvalid(1'b0),
    .fb_axis_tready(),
    .pc_axis_tdata (),
    .pc_axis_tuser (),
    .pc_axis_tlast (),
    .pc_axis_tvalid(),
    .pc_axis_tready(1'b1),
    .axil_awaddr   (8'd0),
    .axil_awvalid  (1'b0),
    .axil_awready  (),
    .axil_wdata    (32'd0),
    .axil_wstrb    (4'd0),
    .axil_wvalid   (1'b0),
    .axil_wready   (),
    .axil_bresp    (),
    .axil_bvalid   (),
    .axil_bready   (1'b1),
    .axil_araddr   (8'd0),
    .axil_arvalid  (1'b0),
    .axil_arready  (),
    .axil_rdata    (),
    .axil_rresp    (),
    .axil_rvalid   (),
    .axil_rready   (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both shift clocks at 100 MHz
  always #5 core_clk = ~core_clk;
  always #5 mac_clk = ~mac_clk;

  logic [MAX_CYCLES-1:0] sent [CHAINS];
  logic [MAX_CYCLES-1:0] seen [CHAINS];
  logic [31:0] lfsr [CHAINS];
  int cycles;

  // one maximal-length sequence a chain, each from its own seed
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 4096;
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift: at most %0d cycles", MAX_CYCLES);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      end
    end

    // the shortest lag at which the last WINDOW outputs repeat the inputs, straight or inverted
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int polarity;
      length = -1;
      for (int lag = 1; lag <= cycles - WINDOW && length < 0; lag++) begin
        int straight;
        int inverted;
        straight = 0;
        inverted = 0;
        for (int cycle = cycles - WINDOW; cycle < cycles; cycle++) begin
          straight += seen[chain][cycle] === sent[chain][cycle - lag];
          inverted += seen[chain][cycle] === ~sent[chain][cycle - lag];
        end
        if (straight == WINDOW || inverted == WINDOW) begin
          length = lag;
          polarity = inverted == WINDOW;
        end
      end
      if (length < 0) begin
        int unknown;
        int ones;
        unknown = 0;
        ones = 0;
        for (int cycle = cycles - WINDOW; cycle < cycles; cycle++) begin
          unknown += $isunknown(seen[chain][cycle]);
          ones += seen[chain][cycle] === 1'b1;
        end
        $display("scan_shift: chain %0d broken, last %0d outputs: %0d unknown, %0d ones", chain, WINDOW, unknown, ones);
      end else begin
        $display("scan_shift: chain %0d length %0d polarity %0d", chain, length, polarity);
      end
    end
    $display("scan_shift: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
