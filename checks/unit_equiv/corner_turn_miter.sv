module corner_turn_miter (
  input logic         reset_request,
  input logic         front_reset_request,
  input logic         test_request,
  input logic         ct_wr_valid_request,
  input logic [5:0]   ct_wr_index_request,
  input logic [511:0] ct_wr_matrix_request,
  input logic [1:0]   ct_wr_slot_request,
  input logic         ct_wr_last_request,
  input logic         ct_wr_abort_request,
  input logic         auto_replay_request,
  input logic         release_valid_request,
  input logic         release_buffer_request,
  input logic         rd_valid_request,
  input logic         rd_buffer_request,
  input logic [5:0]   rd_tone_request,
  input logic         rd_lane_enable_request,
  input logic [2:0]   rd_lane_word_request
);

  logic clk;

  formal_clock u_clock (
    .clk(clk)
  );

  // inputs change only after a rising edge, as they come from core registers
  logic [1:0]   reset_count = 2'd0;
  logic         rst_n = 1'b0;
  logic         fe_rst_n = 1'b0;
  logic         test_en;
  logic         ct_wr_valid;
  logic [5:0]   ct_wr_index;
  logic [511:0] ct_wr_matrix;
  logic [1:0]   ct_wr_slot;
  logic         ct_wr_last;
  logic         ct_wr_abort;
  logic         auto_replay;
  logic         release_valid;
  logic         release_buffer;
  logic         rd_valid;
  logic         rd_buffer;
  logic [5:0]   rd_tone;
  logic         rd_lane_enable;
  logic [2:0]   rd_lane_word;

  always_ff @(posedge clk) begin
    if (reset_count != 2'd3) begin
      reset_count <= reset_count + 2'd1;
    end
    rst_n          <= reset_request & (reset_count == 2'd3);
    fe_rst_n       <= front_reset_request & (reset_count == 2'd3);
    test_en        <= test_request;
    ct_wr_valid    <= ct_wr_valid_request;
    ct_wr_index    <= ct_wr_index_request;
    ct_wr_matrix   <= ct_wr_matrix_request;
    ct_wr_slot     <= ct_wr_slot_request;
    ct_wr_last     <= ct_wr_last_request;
    ct_wr_abort    <= ct_wr_abort_request;
    auto_replay    <= auto_replay_request;
    release_valid  <= release_valid_request;
    release_buffer <= release_buffer_request;
    rd_valid       <= rd_valid_request;
    rd_buffer      <= rd_buffer_request;
    rd_tone        <= rd_tone_request;
    rd_lane_enable <= rd_lane_enable_request;
    rd_lane_word   <= rd_lane_word_request;
  end

  // both releases
  logic        ct_wr_ready_before;
  logic        ct_free_before;
  logic        ct_report_done_before;
  logic        job_valid_before;
  logic        job_buffer_before;
  logic [1:0]  job_slot_before;
  logic        job_auto_before;
  logic [63:0] rd_lane_data_before;

  logic        ct_wr_ready_after;
  logic        ct_free_after;
  logic        ct_report_done_after;
  logic        job_valid_after;
  logic        job_buffer_after;
  logic [1:0]  job_slot_after;
  logic        job_auto_after;
  logic [63:0] rd_lane_data_after;

  bfr_corner_turn_release12 #(
    .LANES(1)
  ) u_before (
    .clk           (clk),
    .rst_n         (rst_n),
    .fe_rst_n      (fe_rst_n),
    .test_en       (test_en),
    .ct_wr_valid   (ct_wr_valid),
    .ct_wr_ready   (ct_wr_ready_before),
    .ct_wr_index   (ct_wr_index),
    .ct_wr_matrix  (ct_wr_matrix),
    .ct_wr_slot    (ct_wr_slot),
    .ct_wr_last    (ct_wr_last),
    .ct_wr_abort   (ct_wr_abort),
    .ct_free       (ct_free_before),
    .ct_report_done(ct_report_done_before),
    .auto_replay   (auto_replay),
    .job_valid     (job_valid_before),
    .job_buffer    (job_buffer_before),
    .job_slot      (job_slot_before),
    .job_auto      (job_auto_before),
    .release_valid (release_valid),
    .release_buffer(release_buffer),
    .rd_valid      (rd_valid),
    .rd_buffer     (rd_buffer),
    .rd_tone       (rd_tone),
    .rd_lane_enable(rd_lane_enable),
    .rd_lane_word  (rd_lane_word),
    .rd_lane_data  (rd_lane_data_before)
  );

  bfr_corner_turn #(
    .LANES(1)
  ) u_after (
    .clk           (clk),
    .rst_n         (rst_n),
    .fe_rst_n      (fe_rst_n),
    .test_en       (test_en),
    .ct_wr_valid   (ct_wr_valid),
    .ct_wr_ready   (ct_wr_ready_after),
    .ct_wr_index   (ct_wr_index),
    .ct_wr_matrix  (ct_wr_matrix),
    .ct_wr_slot    (ct_wr_slot),
    .ct_wr_last    (ct_wr_last),
    .ct_wr_abort   (ct_wr_abort),
    .ct_free       (ct_free_after),
    .ct_report_done(ct_report_done_after),
    .auto_replay   (auto_replay),
    .job_valid     (job_valid_after),
    .job_buffer    (job_buffer_after),
    .job_slot      (job_slot_after),
    .job_auto      (job_auto_after),
    .release_valid (release_valid),
    .release_buffer(release_buffer),
    .rd_valid      (rd_valid),
    .rd_buffer     (rd_buffer),
    .rd_tone       (rd_tone),
    .rd_lane_enable(rd_lane_enable),
    .rd_lane_word  (rd_lane_word),
    .rd_lane_data  (rd_lane_data_after)
  );

  // one word at an address that the solver chooses stands for every word of each bank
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
      assume (u_after.writing == u_before.writing);
      assume (u_after.write_buffer == u_before.write_buffer);
      assume (u_after.word_count == u_before.word_count);
      assume (u_after.full == u_before.full);
      assume (u_after.job_valid == u_before.job_valid);
      assume (u_after.ct_report_done == u_before.ct_report_done);
      assume (u_after.job_buffer == u_before.job_buffer);
      assume (u_after.job_slot == u_before.job_slot);
      assume (u_after.job_auto == u_before.job_auto);
      assume (u_after.bank_write == u_before.bank_write);
      assume (u_after.bank_write_select == u_before.bank_write_select);
      assume (u_after.bank_write_addr == u_before.bank_write_addr);
      assume (u_after.bank_write_data == u_before.bank_write_data);
      assume (u_after.bank_read == u_before.bank_read);
      assume (u_after.bank_read_addr == u_before.bank_read_addr);
      assume (u_after.read_buffer == u_before.read_buffer);
      assume (rd_lane_data_after == rd_lane_data_before);
    end
  end

  // the state that both releases hold stays equal
  always_comb begin
    assert (u_after.writing == u_before.writing);
    assert (u_after.write_buffer == u_before.write_buffer);
    assert (u_after.word_count == u_before.word_count);
    assert (u_after.full == u_before.full);
    assert (u_after.job_valid == u_before.job_valid);
    assert (u_after.ct_report_done == u_before.ct_report_done);
    assert (u_after.job_buffer == u_before.job_buffer);
    assert (u_after.job_slot == u_before.job_slot);
    assert (u_after.job_auto == u_before.job_auto);
    assert (u_after.bank_write == u_before.bank_write);
    assert (u_after.bank_write_select == u_before.bank_write_select);
    assert (u_after.bank_write_addr == u_before.bank_write_addr);
    assert (u_after.bank_write_data == u_before.bank_write_data);
    // release 1.2 may read a second bank, never fewer
    assert ((u_after.bank_read & ~u_before.bank_read) == 4'b0000);
    assert (u_after.bank_read_addr == u_before.bank_read_addr);
    assert (u_after.read_buffer == u_before.read_buffer);
  end

  for (genvar stage = 0; stage < 3; stage++) begin : g_stage
    always_comb begin
      if (!started) begin
        assume (u_after.select_valid[stage] == u_before.select_valid[stage]);
        assume (u_after.select_rotation[stage] == u_before.select_rotation[stage]);
        assume (u_after.select_buffer[stage] == u_before.select_buffer[stage]);
      end
      assert (u_after.select_valid[stage] == u_before.select_valid[stage]);
      assert (u_after.select_rotation[stage] == u_before.select_rotation[stage]);
      assert (u_after.select_buffer[stage] == u_before.select_buffer[stage]);
    end
  end

  // banks: where the macro output and the read register took their word from, and whether both
  // releases loaded them at the same edge
  // A second bank that release 1.2 reads loads its macro output and read register alone, so these
  // are compared only after both releases have loaded them together again.
  logic [7:0] from_address_read;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic ce_before;
    logic ce_after;
    logic load_before;
    logic load_after;
    logic from_address_out = 1'b1;
    logic out_together = 1'b1;
    logic read_together = 1'b1;

    assign ce_before   = u_before.g_bank[bank].u_bank.ce;
    assign ce_after    = u_after.g_bank[bank].u_bank.ce;
    assign load_before = u_before.g_bank[bank].u_bank.read_done | ~rst_n | test_en;
    assign load_after  = u_after.g_bank[bank].u_bank.read_done | ~rst_n | test_en;

    initial from_address_read[bank] = 1'b1;

    always_ff @(posedge clk) begin
      if (ce_before | ce_after) begin
        from_address_out <= (u_before.g_bank[bank].u_bank.addr == address);
        out_together     <= ce_before & ce_after;
      end
      if (load_before | load_after) begin
        from_address_read[bank] <= from_address_out;
        read_together           <= load_before & load_after & out_together;
      end
    end

    always_comb begin
      if (!started) begin
        assume (u_after.g_bank[bank].u_bank.u_macro.mem[address] == u_before.g_bank[bank].u_bank.u_macro.mem[address]);
        assume (u_after.g_bank[bank].u_bank.u_macro.rd_out == u_before.g_bank[bank].u_bank.u_macro.rd_out);
        assume (u_after.g_bank[bank].u_bank.rdata == u_before.g_bank[bank].u_bank.rdata);
        assume (u_after.g_bank[bank].u_bank.read_done == u_before.g_bank[bank].u_bank.read_done);
      end
      assert (u_after.g_bank[bank].u_bank.u_macro.mem[address] == u_before.g_bank[bank].u_bank.u_macro.mem[address]);
      assert (!ce_after || ce_before);
      if (from_address_out && out_together) begin
        assert (u_after.g_bank[bank].u_bank.u_macro.rd_out == u_before.g_bank[bank].u_bank.u_macro.rd_out);
      end
      if (from_address_read[bank] && read_together) begin
        assert (u_after.g_bank[bank].u_bank.rdata == u_before.g_bank[bank].u_bank.rdata);
      end
    end
  end

  // lane data, from a capture of an enabled lane's read at the chosen address until the next capture
  // Reset and shift also open the lane gate, and those captures are never used.
  logic [2:0] request_enabled;
  logic       lane_compared = 1'b0;
  logic       from_address_lane = 1'b1;

  always_ff @(posedge clk) begin
    request_enabled <= {request_enabled[1:0], rd_lane_enable};
    if (!rst_n || test_en) begin
      lane_compared <= 1'b0;
    end else if (u_before.select_valid[2]) begin
      lane_compared <= request_enabled[2];
    end
    if (!rst_n || test_en || u_before.select_valid[2]) begin
      from_address_lane <= from_address_read[{u_before.select_buffer[2], u_before.select_rotation[2]}];
    end
  end

  // ports
  always_comb begin
    port_ct_wr_ready: assert (ct_wr_ready_after == ct_wr_ready_before);
    port_ct_free: assert (ct_free_after == ct_free_before);
    port_ct_report_done: assert (ct_report_done_after == ct_report_done_before);
    port_job_valid: assert (job_valid_after == job_valid_before);
    port_job_buffer: assert (job_buffer_after == job_buffer_before);
    port_job_slot: assert (job_slot_after == job_slot_before);
    port_job_auto: assert (job_auto_after == job_auto_before);
    if (lane_compared && from_address_lane) begin
      port_rd_lane_data: assert (rd_lane_data_after == rd_lane_data_before);
    end
  end

`ifdef COVER
  // a word written at the port comes back at the lane data of both releases
  // The bank is a free choice like the address, and the word must differ from the one that the
  // location held at power-up, so that only the write can have put it there.
  logic [2:0]  cover_bank;
  logic [63:0] power_up_word;

  always_ff @(posedge clk) begin
    cover_bank    <= cover_bank;
    power_up_word <= power_up_word;
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_power_up
    always_comb begin
      if (!started && cover_bank == 3'(bank)) begin
        assume (power_up_word == u_before.g_bank[bank].u_bank.u_macro.mem[address]);
      end
    end
  end

  // the write side places word word_count of tone ct_wr_index in the buffer that it fills
  logic [2:0] write_count;
  logic       write_target;
  logic       write_taken;
  logic       read_taken;

  assign write_count  = u_before.word_count;
  assign write_target = u_before.target_buffer;

  assign write_taken = rst_n & fe_rst_n & ct_wr_valid & ~ct_wr_abort
    & ({write_target, ct_wr_index[2:1]} == cover_bank)
    & ({ct_wr_index[5:3], ct_wr_index[0], write_count} == address);
  assign read_taken  = rst_n & rd_valid & rd_lane_enable
    & ({rd_buffer, rd_tone[2:1]} == cover_bank)
    & ({rd_tone[5:3], rd_tone[0], rd_lane_word} == address);

  // the read reaches rd_lane_data at the third edge after it is taken
  logic        written = 1'b0;
  logic [63:0] written_word;
  logic [3:0]  read_pending = 4'b0000;

  always_ff @(posedge clk) begin
    if (write_taken) begin
      written      <= 1'b1;
      written_word <= ct_wr_matrix[64*write_count +: 64];
    end
    if (!rst_n) begin
      read_pending <= 4'b0000;
    end else begin
      read_pending <= {read_pending[2:0], read_taken & written};
    end
  end

  always_comb begin
    written_read: cover (read_pending[3] && written_word != power_up_word
      && rd_lane_data_before == written_word && rd_lane_data_after == written_word);
    second_bank_read: cover (rst_n && (u_before.bank_read & ~u_after.bank_read) != 4'b0000);
  end
`endif

endmodule
