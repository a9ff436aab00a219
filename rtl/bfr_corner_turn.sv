module bfr_corner_turn #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fe_rst_n,
  input  logic         test_en,

  input  logic         ct_wr_valid,
  output logic         ct_wr_ready,
  input  logic [5:0]   ct_wr_index,
  input  logic [511:0] ct_wr_matrix,
  input  logic [1:0]   ct_wr_slot,
  input  logic         ct_wr_last,
  input  logic         ct_wr_abort,
  output logic         ct_free,
  output logic         ct_report_done,
  input  logic         auto_replay,

  output logic         job_valid,
  output logic         job_buffer,
  output logic [1:0]   job_slot,
  output logic         job_auto,

  input  logic         release_valid,
  input  logic         release_buffer,

  input  logic         rd_valid,
  input  logic         rd_buffer,
  input  logic [5:0]   rd_tone,
  input  logic [LANES-1:0]    rd_lane_enable,
  input  logic [3*LANES-1:0]  rd_lane_word,
  output logic [64*LANES-1:0] rd_lane_data
);

  // write side
  logic       writing;
  logic       write_buffer;
  logic [2:0] word_count;
  logic [1:0] full;
  logic       target_buffer;
  logic       tone_take;
  logic       tone_done;
  logic       abort_take;

  assign target_buffer = writing ? write_buffer : full[0];
  assign tone_take     = ct_wr_valid & ~ct_wr_abort;
  assign tone_done     = tone_take & (word_count == 3'd7);
  assign abort_take    = ct_wr_valid & ct_wr_abort;
  assign ct_wr_ready   = ct_wr_abort | (word_count == 3'd7);
  assign ct_free       = ~writing & ~(full[0] & full[1]);

  always_ff @(posedge clk) begin
    if (!fe_rst_n) begin
      writing      <= 1'b0;
      write_buffer <= 1'b0;
      word_count   <= 3'd0;
    end else begin
      if (tone_take) begin
        word_count <= word_count + 3'd1;
      end
      if (tone_take && !writing) begin
        writing      <= 1'b1;
        write_buffer <= target_buffer;
      end
      if ((tone_done && ct_wr_last) || abort_take) begin
        writing <= 1'b0;
      end
    end
  end

  // complete buffers and their jobs
  logic report_complete;

  assign report_complete = tone_done & ct_wr_last & fe_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full           <= 2'b00;
      job_valid      <= 1'b0;
      ct_report_done <= 1'b0;
    end else begin
      job_valid      <= report_complete;
      ct_report_done <= report_complete;
      if (release_valid) begin
        full[release_buffer] <= 1'b0;
      end
      if (report_complete) begin
        full[target_buffer] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (report_complete) begin
      job_buffer <= target_buffer;
      job_slot   <= ct_wr_slot;
      job_auto   <= auto_replay;
    end
  end

  // bank write request
  logic        bank_write;
  logic [2:0]  bank_write_select;
  logic [6:0]  bank_write_addr;
  logic [63:0] bank_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write <= 1'b0;
    end else begin
      bank_write <= tone_take & fe_rst_n;
    end
  end

  always_ff @(posedge clk) begin
    if (tone_take) begin
      bank_write_select <= {target_buffer, ct_wr_index[2:1]};
      bank_write_addr   <= {ct_wr_index[5:3], ct_wr_index[0], word_count};
      bank_write_data   <= ct_wr_matrix[64*word_count +: 64];
    end
  end

  // bank read request
  // Lane w reads tone rd_tone + 2w, so the lanes of one cycle always fall in four different banks.
  logic [3:0]      bank_read;
  logic [3:0][6:0] bank_read_addr;
  logic            read_buffer;
  logic [3:0]      lane_enable;
  logic [11:0]     lane_word;

  assign lane_enable = 4'(rd_lane_enable);
  assign lane_word   = 12'(rd_lane_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= 4'b0000;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        // the lane is taken as an unsigned index, so that no rotation reads past the end of
        // lane_enable (a size cast of a signed value stays signed)
        logic [1:0] read_lane;
        read_lane = 2'(bank - int'(rd_tone[2:1]));
        bank_read[bank] <= rd_valid & lane_enable[read_lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      read_buffer <= rd_buffer;
      for (int bank = 0; bank < 4; bank++) begin
        logic [1:0] lane;
        logic [2:0] group;
        lane  = 2'(bank - int'(rd_tone[2:1]));
        group = 3'((rd_tone + {3'd0, lane, 1'b0}) >> 3);
        bank_read_addr[bank] <= {group, rd_tone[0], lane_word[3*lane +: 3]};
      end
    end
  end

  // banks
  logic [7:0][63:0] bank_rdata;
  logic [7:0]       bank_read_done;

  for (genvar index = 0; index < 8; index++) begin : g_bank
    logic       write_hit;
    logic       read_hit;

    assign write_hit = bank_write & (bank_write_select == 3'(index));
    assign read_hit  = bank_read[index % 4] & (read_buffer == 1'(index / 4));

    assign bank_read_done[index] = read_hit & ~write_hit;

    bfr_sram_128x64 u_bank (
      .clk    (clk),
      .rst_n  (rst_n),
      .test_en(test_en),
      .ce   (write_hit | read_hit),
      .we   (write_hit),
      .addr (write_hit ? bank_write_addr : bank_read_addr[index % 4]),
      .wdata(bank_write_data),
      .rdata(bank_rdata[index])
    );
  end

  // lane select behind the read registers
  logic       select_valid [3];
  logic [1:0] select_rotation [3];
  logic       select_buffer [3];
  logic       lane_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        select_valid[stage] <= 1'b0;
      end
    end else begin
      select_valid[0] <= rd_valid;
      for (int stage = 1; stage < 3; stage++) begin
        select_valid[stage] <= select_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    select_rotation[0] <= rd_tone[2:1];
    select_buffer[0]   <= rd_buffer;
    for (int stage = 1; stage < 3; stage++) begin
      select_rotation[stage] <= select_rotation[stage - 1];
      select_buffer[stage]   <= select_buffer[stage - 1];
    end
  end

  bfr_clock_gate u_lane_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (select_valid[2]),
    .test_en(test_en),
    .gclk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] bank;
      bank = 2'(lane + int'(select_rotation[2]));
      rd_lane_data[64*lane +: 64] <= bank_rdata[{select_buffer[2], bank}];
    end
  end

  // an enabled lane takes only the word its bank read two edges before
  // A write to the bank in the read cycle would leave older data in the read register. The check
  // needs a request made out of reset, and an unknown antecedent passes, so a start before the
  // first reset raises nothing.
  logic lane_capture;

  assign lane_capture = select_valid[2];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_check
    logic [2:0] lane_bank;

    assign lane_bank = {select_buffer[2], 2'(lane + int'(select_rotation[2]))};

    lane_read: assert property (@(posedge clk) disable iff (!rst_n)
      lane_capture !== 1'b1 || $past(rst_n && rd_valid && lane_enable[lane], 3) !== 1'b1
      || |($past(bank_read_done, 2) & (8'd1 << lane_bank)));
  end

endmodule
