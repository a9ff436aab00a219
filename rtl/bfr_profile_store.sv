module bfr_profile_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        wr_valid,
  input  logic [1:0]  wr_slot,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,

  input  logic        rd_valid,
  input  logic [1:0]  rd_slot,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data
);

  // request registers
  logic        write_q;
  logic        read_q;
  logic [1:0]  slot_q;
  logic [7:0]  addr_q;
  logic [63:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q  <= 1'b0;
    end else begin
      write_q <= wr_valid;
      read_q  <= rd_valid & ~wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      slot_q <= wr_slot;
      addr_q <= wr_addr;
      data_q <= wr_data;
    end else if (rd_valid) begin
      slot_q <= rd_slot;
      addr_q <= rd_addr;
    end
  end

  // banks, one per slot
  logic [3:0][63:0] bank_rdata;
  logic [3:0]       bank_read_done;

  for (genvar index = 0; index < 4; index++) begin : g_bank
    logic hit;

    assign hit = (write_q | read_q) & (slot_q == 2'(index));

    assign bank_read_done[index] = hit & ~write_q;

    bfr_sram_256x64 u_bank (
      .clk    (clk),
      .rst_n  (rst_n),
      .test_en(test_en),
      .ce   (hit),
      .we   (write_q),
      .addr (addr_q),
      .wdata(data_q),
      .rdata(bank_rdata[index])
    );
  end

  // slot select behind the read registers
  logic [1:0] select_slot [2];
  logic [1:0] select_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 2'b00;
    end else begin
      select_valid <= {select_valid[0], read_q};
    end
  end

  always_ff @(posedge clk) begin
    select_slot[0] <= slot_q;
    select_slot[1] <= select_slot[0];
    if (select_valid[1]) begin
      rd_data <= bank_rdata[select_slot[1]];
    end
  end

  // the output takes only the word its bank read two edges before
  // The check needs the domain out of reset three edges before, and an unknown antecedent passes,
  // so a start before the first reset raises nothing.
  logic [1:0] capture_slot;

  assign capture_slot = select_slot[1];

  slot_read: assert property (@(posedge clk) disable iff (!rst_n)
    select_valid[1] !== 1'b1 || $past(rst_n, 3) !== 1'b1 || |($past(bank_read_done, 2) & (4'd1 << capture_slot)));

endmodule
