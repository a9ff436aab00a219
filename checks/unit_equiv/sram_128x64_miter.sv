module sram_128x64_miter (
  input logic        reset_request,
  input logic        test_request,
  input logic        ce_request,
  input logic        we_request,
  input logic [6:0]  addr_request,
  input logic [63:0] wdata_request
);

  logic clk;

  formal_clock u_clock (
    .clk(clk)
  );

  // inputs change only after a rising edge, as they come from core registers
  logic [1:0]  reset_count = 2'd0;
  logic        rst_n = 1'b0;
  logic        test_en;
  logic        ce;
  logic        we;
  logic [6:0]  addr;
  logic [63:0] wdata;

  always_ff @(posedge clk) begin
    if (reset_count != 2'd3) begin
      reset_count <= reset_count + 2'd1;
    end
    rst_n   <= reset_request & (reset_count == 2'd3);
    test_en <= test_request;
    ce      <= ce_request;
    we      <= we_request;
    addr    <= addr_request;
    wdata   <= wdata_request;
  end

  // both releases
  logic [63:0] rdata_before;
  logic [63:0] rdata_after;

  bfr_sram_128x64_release11 u_before (
    .clk  (clk),
    .ce   (ce),
    .we   (we),
    .addr (addr),
    .wdata(wdata),
    .rdata(rdata_before)
  );

  bfr_sram_128x64 u_after (
    .clk    (clk),
    .rst_n  (rst_n),
    .test_en(test_en),
    .ce     (ce),
    .we     (we),
    .addr   (addr),
    .wdata  (wdata),
    .rdata  (rdata_after)
  );

  // one word at an address that the solver chooses stands for every word
  // The register has no reset and holds, so its power-up value is the free choice.
  logic [6:0] address;

  always_ff @(posedge clk) begin
    address <= address;
  end

  // same power-up state for the state that both releases hold
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (u_after.u_macro.mem[address] == u_before.u_macro.mem[address]);
      assume (u_after.u_macro.rd_out == u_before.u_macro.rd_out);
      assume (rdata_after == rdata_before);
    end
  end

  // where the macro output and the read register took their word from
  logic from_address_out = 1'b1;
  logic from_address_read = 1'b1;

  // read data after a write is older data in release 1.2 until the register loads again
  logic read_before;
  logic write_before;
  logic stale = 1'b0;
  logic load;

  assign load = read_before | ~rst_n | test_en;

  always_ff @(posedge clk) begin
    if (ce) begin
      from_address_out <= (addr == address);
    end
    if (load) begin
      from_address_read <= from_address_out;
    end
    read_before  <= ce & ~we;
    write_before <= ce & we;
    if (load) begin
      stale <= 1'b0;
    end else if (write_before) begin
      stale <= 1'b1;
    end
  end

  always_comb begin
    assert (u_after.u_macro.mem[address] == u_before.u_macro.mem[address]);
    if (from_address_out) begin
      assert (u_after.u_macro.rd_out == u_before.u_macro.rd_out);
    end
    if (from_address_read && !stale) begin
      assert (rdata_after == rdata_before);
    end
  end

endmodule
