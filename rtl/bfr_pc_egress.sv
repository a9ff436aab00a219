module bfr_pc_egress #(
  parameter int BFLY_UNITS = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_en,

  input  logic [1:0]                   drain_valid,
  input  logic [1:0][2:0]              drain_unit,
  input  logic [3:0]                   drain_word,
  input  logic [1:0]                   drain_slot,
  input  logic [BFLY_UNITS-1:0][31:0]  unit_data,
  output logic [15:0]                  beat_busy,
  output logic                         pending,

  output logic [63:0]                  pc_axis_tdata,
  output logic [15:0]                  pc_axis_tuser,
  output logic                         pc_axis_tlast,
  output logic                         pc_axis_tvalid,
  input  logic                         pc_axis_tready,
  output logic                         ev_replay_done
);

  function automatic logic [13:0] sat14(input logic signed [15:0] value);
    if (value > 16'sd8191) begin
      sat14 = 14'h1fff;
    end else if (value < -16'sd8192) begin
      sat14 = 14'h2000;
    end else begin
      sat14 = value[13:0];
    end
  endfunction

  // drain tags follow the unit read latency
  logic [1:0]      tag_valid [3];
  logic [1:0][2:0] tag_unit [2];
  logic [3:0]      tag_word [3];
  logic [1:0]      tag_slot [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        tag_valid[stage] <= 2'b00;
      end
    end else begin
      tag_valid[0] <= drain_valid;
      tag_valid[1] <= tag_valid[0];
      tag_valid[2] <= tag_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    tag_unit[0] <= drain_unit;
    tag_unit[1] <= tag_unit[0];
    tag_word[0] <= drain_word;
    tag_word[1] <= tag_word[0];
    tag_word[2] <= tag_word[1];
    tag_slot[0] <= drain_slot;
    tag_slot[1] <= tag_slot[0];
    tag_slot[2] <= tag_slot[1];
  end

  // unit select and saturation
  logic [1:0][31:0] word_q;
  logic [1:0][27:0] sample;
  logic [1:0][27:0] even_sample;

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 2; stream++) begin
      if (tag_valid[1][stream]) begin
        word_q[stream] <= unit_data[tag_unit[1][stream]];
      end
    end
  end

  always_comb begin
    for (int stream = 0; stream < 2; stream++) begin
      sample[stream] = {sat14(word_q[stream][31:16]), sat14(word_q[stream][15:0])};
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 2; stream++) begin
      if (tag_valid[2][stream] && !tag_word[2][0]) begin
        even_sample[stream] <= sample[stream];
      end
    end
  end

  // beat store, one entry per beat of a kernel
  // Stream 0 carries words 0 to 15 of a kernel and stream 1 words 16 to 31, so each
  // stream writes its own half of the store.
  logic [1:0]      beat_write;
  logic [1:0][3:0] beat_place;

  always_comb begin
    for (int stream = 0; stream < 2; stream++) begin
      beat_write[stream] = tag_valid[2][stream] & tag_word[2][0];
      beat_place[stream] = {1'(stream), tag_word[2][3:1]};
    end
  end

  logic [55:0] store_data [16];
  logic [1:0]  store_slot [16];

  // Every entry has its own clock gate, so its flip-flops need no hold multiplexer.
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    localparam int STREAM = entry / 8;

    logic        write;
    logic        entry_clk;
    logic [55:0] data;
    logic [1:0]  slot;

    assign write = beat_write[STREAM] & (beat_place[STREAM] == 4'(entry));

    bfr_clock_gate u_gate (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (write),
      .test_en(test_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {sample[STREAM], even_sample[STREAM]};
      slot <= tag_slot[2];
    end

    assign store_data[entry] = data;
    assign store_slot[entry] = slot;
  end

  // output register
  logic [12:0] beat_count;
  logic [3:0]  place;
  logic        take;

  assign place = beat_count[3:0];
  assign take  = beat_busy[place] & (~pc_axis_tvalid | pc_axis_tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_busy      <= '0;
      beat_count     <= '0;
      pc_axis_tvalid <= 1'b0;
      pc_axis_tlast  <= 1'b0;
      ev_replay_done <= 1'b0;
    end else begin
      ev_replay_done <= pc_axis_tvalid & pc_axis_tready & pc_axis_tlast;
      if (take) begin
        beat_busy[place] <= 1'b0;
        beat_count       <= beat_count + 13'd1;
        pc_axis_tvalid   <= 1'b1;
        pc_axis_tlast    <= &beat_count;
      end else if (pc_axis_tready) begin
        pc_axis_tvalid <= 1'b0;
      end
      for (int stream = 0; stream < 2; stream++) begin
        if (beat_write[stream]) begin
          beat_busy[beat_place[stream]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pc_axis_tdata <= {4'd0, store_data[place][55:28], 4'd0, store_data[place][27:0]};
      pc_axis_tuser <= {store_slot[place], beat_count[12:9], beat_count[3:0], 1'b0, beat_count[8:4]};
    end
  end

  assign pending = (|beat_busy) | pc_axis_tvalid | (|tag_valid[0]) | (|tag_valid[1]) | (|tag_valid[2]);

endmodule
