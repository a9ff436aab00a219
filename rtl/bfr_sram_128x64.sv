module bfr_sram_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // macro clock, passed only for the edge of an access
  logic macro_clk;

  bfr_clock_gate u_macro_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (ce),
    .test_en(test_en),
    .gclk   (macro_clk)
  );

  logic [63:0] macro_rdata;

  fakeram7_128x64 u_macro (
    .clk    (macro_clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (macro_rdata)
  );

  // read data register beside the macro pins, loaded only in the cycle after a read
  logic read_done;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_done <= ce & ~we;
  end

  bfr_clock_gate u_read_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (read_done),
    .test_en(test_en),
    .gclk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

  // each gated clock passes the edge that its enable asks for
  // Sampled at the falling edge, a gated clock shows whether the rising edge before it was passed,
  // and the past enable is the one that edge saw.
  macro_edge: assert property (@(negedge clk) $past(ce) !== 1'b1 || macro_clk);
  read_edge: assert property (@(negedge clk) $past(read_done) !== 1'b1 || read_clk);

endmodule
