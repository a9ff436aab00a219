module profile_store_miter (
  input logic        reset_request,
  input logic        test_request,
  input logic        wr_valid_request,
  input logic [1:0]  wr_slot_request,
  input logic [7:0]  wr_addr_request,
  input logic [63:0] wr_data_request,
  input logic        rd_valid_request,
  input logic [1:0]  rd_slot_request,
  input logic [7:0]  rd_addr_request
);

  logic clk;

  formal_clock u_clock (
    .clk(clk)
  );

  // inputs change only after a rising edge, as they come from core registers
  logic [1:0]  reset_count = 2'd0;
  logic        rst_n = 1'b0;
  logic        test_en;
  logic        wr_valid;
  logic [1:0]  wr_slot;
  logic [7:0]  wr_addr;
  logic [63:0] wr_data;
  logic        rd_valid;
  logic [1:0]  rd_slot;
  logic [7:0]  rd_addr;

  always_ff @(posedge clk) begin
    if (reset_count != 2'd3) begin
      reset_count <= reset_count + 2'd1;
    end
    rst_n    <= reset_request & (reset_count == 2'd3);
    test_en  <= test_request;
    wr_valid <= wr_valid_request;
    wr_slot  <= wr_slot_request;
    wr_addr  <= wr_addr_request;
    wr_data  <= wr_data_request;
    rd_valid <= rd_valid_request;
    rd_slot  <= rd_slot_request;
    rd_addr  <= rd_addr_request;
  end

  // both releases
  logic [63:0] rd_data_before;
  logic [63:0] rd_data_after;

  bfr_profile_store_release11 u_before (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_valid(wr_valid),
    .wr_slot (wr_slot),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_valid(rd_valid),
    .rd_slot (rd_slot),
    .rd_addr (rd_addr),
    .rd_data (rd_data_before)
  );

  bfr_profile_store u_after (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .wr_valid(wr_valid),
    .wr_slot (wr_slot),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_valid(rd_valid),
    .rd_slot (rd_slot),
    .rd_addr (rd_addr),
    .rd_data (rd_data_after)
  );

  // one word at an address that the solver chooses stands for every word of each bank
  // The register has no reset and holds, so its power-up value is the free choice.
  logic [7:0] address;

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
      assume (u_after.write_q == u_before.write_q);
      assume (u_after.read_q == u_before.read_q);
      assume (u_after.slot_q == u_before.slot_q);
      assume (u_after.addr_q == u_before.addr_q);
      assume (u_after.data_q == u_before.data_q);
      assume (u_after.select_valid == u_before.select_valid);
      assume (u_after.select_slot[0] == u_before.select_slot[0]);
      assume (u_after.select_slot[1] == u_before.select_slot[1]);
      assume (rd_data_after == rd_data_before);
    end
  end

  // the state that both releases hold stays equal
  always_comb begin
    assert (u_after.write_q == u_before.write_q);
    assert (u_after.read_q == u_before.read_q);
    assert (u_after.slot_q == u_before.slot_q);
    assert (u_after.addr_q == u_before.addr_q);
    assert (u_after.data_q == u_before.data_q);
    assert (u_after.select_valid == u_before.select_valid);
    assert (u_after.select_slot[0] == u_before.select_slot[0]);
    assert (u_after.select_slot[1] == u_before.select_slot[1]);
  end

  // banks: where the macro output and the read register took their word from
  logic [3:0] from_address_read;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic ce;
    logic we;
    logic read_before;
    logic write_before;
    logic stale = 1'b0;
    logic load;
    logic from_address_out = 1'b1;

    assign ce   = u_before.g_bank[bank].u_bank.ce;
    assign we   = u_before.g_bank[bank].u_bank.we;
    assign load = read_before | ~rst_n | test_en;

    initial from_address_read[bank] = 1'b1;

    always_ff @(posedge clk) begin
      if (ce) begin
        from_address_out <= (u_before.g_bank[bank].u_bank.addr == address);
      end
      if (load) begin
        from_address_read[bank] <= from_address_out;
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
      if (!started) begin
        assume (u_after.g_bank[bank].u_bank.u_macro.mem[address] == u_before.g_bank[bank].u_bank.u_macro.mem[address]);
        assume (u_after.g_bank[bank].u_bank.u_macro.rd_out == u_before.g_bank[bank].u_bank.u_macro.rd_out);
        assume (u_after.g_bank[bank].u_bank.rdata == u_before.g_bank[bank].u_bank.rdata);
      end
      assert (u_after.g_bank[bank].u_bank.u_macro.mem[address] == u_before.g_bank[bank].u_bank.u_macro.mem[address]);
      if (from_address_out) begin
        assert (u_after.g_bank[bank].u_bank.u_macro.rd_out == u_before.g_bank[bank].u_bank.u_macro.rd_out);
      end
      if (from_address_read[bank] && !stale) begin
        assert (u_after.g_bank[bank].u_bank.rdata == u_before.g_bank[bank].u_bank.rdata);
      end
    end
  end

  // the replay output, whenever its word came from the chosen address
  logic from_address_data = 1'b1;

  always_ff @(posedge clk) begin
    if (u_before.select_valid[1]) begin
      from_address_data <= from_address_read[u_before.select_slot[1]];
    end
  end

  always_comb begin
    if (from_address_data) begin
      port_rd_data: assert (rd_data_after == rd_data_before);
    end
  end

`ifdef COVER
  // a word written at the port comes back at the read-data port of both releases
  // The slot is a free choice like the address, and the word must differ from the one that the
  // location held at power-up, so that only the write can have put it there.
  logic [1:0]  cover_slot;
  logic [63:0] power_up_word;

  always_ff @(posedge clk) begin
    cover_slot    <= cover_slot;
    power_up_word <= power_up_word;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_power_up
    always_comb begin
      if (!started && cover_slot == 2'(bank)) begin
        assume (power_up_word == u_before.g_bank[bank].u_bank.u_macro.mem[address]);
      end
    end
  end

  logic write_taken;
  logic read_taken;

  assign write_taken = rst_n & wr_valid & (wr_slot == cover_slot) & (wr_addr == address);
  assign read_taken  = rst_n & rd_valid & ~wr_valid & (rd_slot == cover_slot) & (rd_addr == address);

  // the read reaches rd_data at the third edge after it is taken
  logic        written = 1'b0;
  logic [63:0] written_word;
  logic [3:0]  read_pending = 4'b0000;

  always_ff @(posedge clk) begin
    if (write_taken) begin
      written      <= 1'b1;
      written_word <= wr_data;
    end
    if (!rst_n) begin
      read_pending <= 4'b0000;
    end else begin
      read_pending <= {read_pending[2:0], read_taken & written};
    end
  end

  always_comb begin
    written_read: cover (read_pending[3] && written_word != power_up_word
      && rd_data_before == written_word && rd_data_after == written_word);
  end
`endif

endmodule
