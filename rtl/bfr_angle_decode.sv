module bfr_angle_decode (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [5:0]   in_index,
  input  logic [259:0] in_angles,
  input  logic [1:0]   in_slot,
  input  logic         in_last,
  input  logic         in_abort,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [5:0]   out_index,
  output logic [511:0] out_matrix,
  output logic [1:0]   out_slot,
  output logic         out_last,
  output logic         out_abort
);

  // A step writes (cos*a - sin*b, sin*a + cos*b) back to words a and b, which is
  // both a Givens step (rows i and l) and a phase step (I and Q). Results land 4
  // cycles after issue, so the step order keeps dependent steps 4 apart.
  localparam logic [6:0] LAST_STEP    = 7'd77;
  localparam logic [6:0] RELEASE_STEP = 7'd63;

  localparam logic [1:0] FREE  = 2'd0;
  localparam logic [1:0] RUN   = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;
  localparam logic [1:0] HOLD  = 2'd3;

  logic [1:0]  state;
  logic [6:0]  step;
  logic        start;
  logic        issue;
  logic [3:0]  stage_valid;

  logic [15:0] words [32];
  logic [69:0] row_phase_fields;

  // step plan
  logic [6:0]  offset;
  logic [2:0]  row_l;
  logic [2:0]  row;
  logic [4:0]  plan_word_a;
  logic [4:0]  plan_word_b;
  logic [9:0]  plan_angle;

  always_comb begin
    offset      = 7'd0;
    row_l       = 3'd0;
    row         = 3'd0;
    plan_word_a = 5'd0;
    plan_word_b = 5'd0;
    plan_angle  = 10'd0;
    if (step < 7'd24) begin
      // G(l,1)' for l = 7 down to 2
      row_l       = 3'd7 - 3'(step[6:2]);
      plan_word_a = {3'd1, step[1:0]};
      plan_word_b = {row_l, step[1:0]};
      plan_angle  = in_angles[10 * (18 + int'(row_l)) +: 10];
    end else if (step < 7'd36) begin
      // D2 on rows 3 to 6, then 1 and 2
      offset      = step - 7'd24;
      row         = offset[3:1] < 3'd4 ? offset[3:1] + 3'd3 : offset[3:1] - 3'd3;
      plan_word_a = {row, offset[0], 1'b0};
      plan_word_b = {row, offset[0], 1'b1};
      plan_angle  = in_angles[10 * (13 + int'(row)) +: 10];
    end else if (step < 7'd64) begin
      // G(l,0)' for l = 7 down to 1
      offset      = step - 7'd36;
      row_l       = 3'd7 - 3'(offset[6:2]);
      plan_word_a = {3'd0, offset[1:0]};
      plan_word_b = {row_l, offset[1:0]};
      plan_angle  = in_angles[10 * (6 + int'(row_l)) +: 10];
    end else begin
      // D1 on rows 2 to 6, then 0 and 1
      offset      = step - 7'd64;
      row         = offset[3:1] < 3'd5 ? offset[3:1] + 3'd2 : offset[3:1] - 3'd5;
      plan_word_a = {row, offset[0], 1'b0};
      plan_word_b = {row, offset[0], 1'b1};
      plan_angle  = row_phase_fields[10 * int'(row) +: 10];
    end
  end

  // control
  assign start    = state == FREE && in_valid && !in_abort;
  assign issue    = start || state == RUN;
  assign in_ready = (state == FREE && in_valid && in_abort) || (state == RUN && step == RELEASE_STEP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= FREE;
      step        <= 7'd0;
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[2:0], issue};
      case (state)
        FREE: begin
          if (in_valid && in_abort) begin
            state <= HOLD;
          end else if (in_valid) begin
            state <= RUN;
            step  <= 7'd1;
          end
        end
        RUN: begin
          step <= step + 7'd1;
          if (step == LAST_STEP) begin
            state <= DRAIN;
            step  <= 7'd0;
          end
        end
        DRAIN: begin
          if (stage_valid[3] && !stage_valid[2]) begin
            state <= HOLD;
          end
        end
        default: begin
          if (out_ready) begin
            state <= FREE;
          end
        end
      endcase
    end
  end

  // tone fields
  always_ff @(posedge clk) begin
    if (state == FREE && in_valid) begin
      out_index        <= in_index;
      out_slot         <= in_slot;
      out_last         <= in_last;
      out_abort        <= in_abort;
      row_phase_fields <= in_angles[69:0];
    end
  end

  // step issue
  logic [4:0] word_a_1;
  logic [4:0] word_b_1;
  logic [9:0] angle_1;

  always_ff @(posedge clk) begin
    word_a_1 <= plan_word_a;
    word_b_1 <= plan_word_b;
    angle_1  <= plan_angle;
  end

  // operand read and table lookup
  logic signed [15:0] cos_2;
  logic signed [15:0] sin_2;
  logic signed [15:0] a_2;
  logic signed [15:0] b_2;
  logic [4:0]         word_a_2;
  logic [4:0]         word_b_2;

  bfr_sincos_rom u_sincos_rom (
    .clk       (clk),
    .angle     (angle_1),
    .cos_value (cos_2),
    .sin_value (sin_2)
  );

  always_ff @(posedge clk) begin
    a_2      <= words[word_a_1];
    b_2      <= words[word_b_1];
    word_a_2 <= word_a_1;
    word_b_2 <= word_b_1;
  end

  // partial products, operand split into a signed high and an unsigned low byte
  logic signed [23:0] ca_high_3;
  logic signed [24:0] ca_low_3;
  logic signed [23:0] sb_high_3;
  logic signed [24:0] sb_low_3;
  logic signed [23:0] sa_high_3;
  logic signed [24:0] sa_low_3;
  logic signed [23:0] cb_high_3;
  logic signed [24:0] cb_low_3;
  logic [4:0]         word_a_3;
  logic [4:0]         word_b_3;

  always_ff @(posedge clk) begin
    ca_high_3 <= cos_2 * $signed(a_2[15:8]);
    ca_low_3  <= cos_2 * $signed({1'b0, a_2[7:0]});
    sb_high_3 <= sin_2 * $signed(b_2[15:8]);
    sb_low_3  <= sin_2 * $signed({1'b0, b_2[7:0]});
    sa_high_3 <= sin_2 * $signed(a_2[15:8]);
    sa_low_3  <= sin_2 * $signed({1'b0, a_2[7:0]});
    cb_high_3 <= cos_2 * $signed(b_2[15:8]);
    cb_low_3  <= cos_2 * $signed({1'b0, b_2[7:0]});
    word_a_3  <= word_a_2;
    word_b_3  <= word_b_2;
  end

  // products
  logic signed [31:0] ca_4;
  logic signed [31:0] sb_4;
  logic signed [31:0] sa_4;
  logic signed [31:0] cb_4;
  logic [4:0]         word_a_4;
  logic [4:0]         word_b_4;

  always_ff @(posedge clk) begin
    ca_4     <= {ca_high_3, 8'd0} + 32'(ca_low_3);
    sb_4     <= {sb_high_3, 8'd0} + 32'(sb_low_3);
    sa_4     <= {sa_high_3, 8'd0} + 32'(sa_low_3);
    cb_4     <= {cb_high_3, 8'd0} + 32'(cb_low_3);
    word_a_4 <= word_a_3;
    word_b_4 <= word_b_3;
  end

  // rounded sums and write-back
  logic [15:0] result_a;
  logic [15:0] result_b;

  assign result_a = 16'((ca_4 - sb_4 + 32'sd8192) >>> 14);
  assign result_b = 16'((sa_4 + cb_4 + 32'sd8192) >>> 14);

  always_ff @(posedge clk) begin
    for (int w = 0; w < 32; w++) begin
      if (start) begin
        words[w] <= (w == 0 || w == 6) ? 16'd16384 : 16'd0;
      end else if (stage_valid[3] && word_a_4 == 5'(w)) begin
        words[w] <= result_a;
      end else if (stage_valid[3] && word_b_4 == 5'(w)) begin
        words[w] <= result_b;
      end
    end
  end

  // output
  assign out_valid = state == HOLD;

  always_comb begin
    for (int w = 0; w < 32; w++) begin
      out_matrix[16 * w +: 16] = words[w];
    end
  end

endmodule
