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
  // both a Givens step (rows i and l) and a phase step (I and Q). It takes two
  // cycles on two multipliers, result a in the first and result b in the second.
  // The second cycle looks up the angle 256 - x, whose table values are
  // (sin x, cos x), so the multiplier operands never need a multiplexer.
  //
  // The plan leaves out the steps whose two words are still zero: column 0 and
  // the Q words before D2, column 0 in D2, the Q words of column 0 in G(l,0)'
  // and the Q words of G(7,0)'. Rounding keeps zero at zero, so the matrix is
  // the same. A word written as result a can be read two slots later and one
  // written as result b three slots later, and the order of the plan keeps to that.
  // The input is released only in the last cycle, because every step, D1's too,
  // reads its field from the port rather than from a copy.
  localparam logic [6:0] LAST_CYCLE    = 7'd91;
  localparam logic [6:0] RELEASE_CYCLE = 7'd91;

  localparam logic [1:0] FREE  = 2'd0;
  localparam logic [1:0] RUN   = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;
  localparam logic [1:0] HOLD  = 2'd3;

  logic [1:0]  state;
  logic [6:0]  cycle;
  logic        start;
  logic        issue;
  logic [3:0]  stage_valid;

  logic [15:0] words [32];

  // step plan: word a, word b, angle field
  logic [14:0] plan;
  logic [4:0]  plan_word_a;
  logic [4:0]  plan_word_b;
  logic [4:0]  plan_field;

  always_comb begin
    case (cycle[6:1])
      6'd0: plan = {5'd6, 5'd30, 5'd25};
      6'd1: plan = {5'd0, 5'd28, 5'd13};
      6'd2: plan = {5'd6, 5'd26, 5'd24};
      6'd3: plan = {5'd2, 5'd30, 5'd13};
      6'd4: plan = {5'd6, 5'd22, 5'd23};
      6'd5: plan = {5'd26, 5'd27, 5'd19};
      6'd6: plan = {5'd6, 5'd18, 5'd22};
      6'd7: plan = {5'd22, 5'd23, 5'd18};
      6'd8: plan = {5'd6, 5'd14, 5'd21};
      6'd9: plan = {5'd0, 5'd24, 5'd12};
      6'd10: plan = {5'd2, 5'd26, 5'd12};
      6'd11: plan = {5'd3, 5'd27, 5'd12};
      6'd12: plan = {5'd18, 5'd19, 5'd17};
      6'd13: plan = {5'd6, 5'd10, 5'd20};
      6'd14: plan = {5'd0, 5'd20, 5'd11};
      6'd15: plan = {5'd2, 5'd22, 5'd11};
      6'd16: plan = {5'd3, 5'd23, 5'd11};
      6'd17: plan = {5'd14, 5'd15, 5'd16};
      6'd18: plan = {5'd0, 5'd16, 5'd10};
      6'd19: plan = {5'd2, 5'd18, 5'd10};
      6'd20: plan = {5'd3, 5'd19, 5'd10};
      6'd21: plan = {5'd10, 5'd11, 5'd15};
      6'd22: plan = {5'd0, 5'd12, 5'd9};
      6'd23: plan = {5'd2, 5'd14, 5'd9};
      6'd24: plan = {5'd3, 5'd15, 5'd9};
      6'd25: plan = {5'd6, 5'd7, 5'd14};
      6'd26: plan = {5'd0, 5'd8, 5'd8};
      6'd27: plan = {5'd2, 5'd10, 5'd8};
      6'd28: plan = {5'd3, 5'd11, 5'd8};
      6'd29: plan = {5'd0, 5'd4, 5'd7};
      6'd30: plan = {5'd2, 5'd6, 5'd7};
      6'd31: plan = {5'd3, 5'd7, 5'd7};
      6'd32: plan = {5'd0, 5'd1, 5'd0};
      6'd33: plan = {5'd2, 5'd3, 5'd0};
      6'd34: plan = {5'd4, 5'd5, 5'd1};
      6'd35: plan = {5'd6, 5'd7, 5'd1};
      6'd36: plan = {5'd8, 5'd9, 5'd2};
      6'd37: plan = {5'd10, 5'd11, 5'd2};
      6'd38: plan = {5'd12, 5'd13, 5'd3};
      6'd39: plan = {5'd14, 5'd15, 5'd3};
      6'd40: plan = {5'd16, 5'd17, 5'd4};
      6'd41: plan = {5'd18, 5'd19, 5'd4};
      6'd42: plan = {5'd20, 5'd21, 5'd5};
      6'd43: plan = {5'd22, 5'd23, 5'd5};
      6'd44: plan = {5'd24, 5'd25, 5'd6};
      6'd45: plan = {5'd26, 5'd27, 5'd6};
      default: plan = 15'd0;
    endcase
  end

  assign plan_word_a = plan[14:10];
  assign plan_word_b = plan[9:5];
  assign plan_field  = plan[4:0];

  // control
  assign start    = state == FREE && in_valid && !in_abort;
  assign issue    = start || state == RUN;
  assign in_ready = (state == FREE && in_valid && in_abort) || (state == RUN && cycle == RELEASE_CYCLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= FREE;
      cycle       <= 7'd0;
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[2:0], issue};
      case (state)
        FREE: begin
          if (in_valid && in_abort) begin
            state <= HOLD;
          end else if (in_valid) begin
            state <= RUN;
            cycle <= 7'd1;
          end
        end
        RUN: begin
          cycle <= cycle + 7'd1;
          if (cycle == LAST_CYCLE) begin
            state <= DRAIN;
            cycle <= 7'd0;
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
      out_index <= in_index;
      out_slot  <= in_slot;
      out_last  <= in_last;
      out_abort <= in_abort;
    end
  end

  // step issue
  logic [9:0]   field_angle;
  logic [4:0]   word_a_1;
  logic [4:0]   word_b_1;
  logic [4:0]   write_word_1;
  logic [9:0]   angle_1;
  logic         second_1;

  assign field_angle = in_angles[10 * int'(plan_field) +: 10];

  always_ff @(posedge clk) begin
    word_a_1     <= plan_word_a;
    word_b_1     <= plan_word_b;
    write_word_1 <= cycle[0] ? plan_word_b : plan_word_a;
    angle_1      <= cycle[0] ? 10'd256 - field_angle : field_angle;
    second_1     <= cycle[0];
  end

  // operand read and table lookup
  logic signed [15:0] cos_2;
  logic signed [15:0] sin_2;
  logic signed [15:0] a_2;
  logic signed [15:0] b_2;
  logic [4:0]         write_word_2;
  logic               second_2;

  bfr_sincos_rom u_sincos_rom (
    .clk       (clk),
    .angle     (angle_1),
    .cos_value (cos_2),
    .sin_value (sin_2)
  );

  always_ff @(posedge clk) begin
    if (!second_1) begin
      a_2 <= words[word_a_1];
      b_2 <= words[word_b_1];
    end
    write_word_2 <= write_word_1;
    second_2     <= second_1;
  end

  // partial products, operand split into a signed high and an unsigned low byte
  logic signed [23:0] first_high_3;
  logic signed [24:0] first_low_3;
  logic signed [23:0] second_high_3;
  logic signed [24:0] second_low_3;
  logic [4:0]         write_word_3;
  logic               second_3;

  always_ff @(posedge clk) begin
    first_high_3  <= cos_2 * $signed(a_2[15:8]);
    first_low_3   <= cos_2 * $signed({1'b0, a_2[7:0]});
    second_high_3 <= sin_2 * $signed(b_2[15:8]);
    second_low_3  <= sin_2 * $signed({1'b0, b_2[7:0]});
    write_word_3  <= write_word_2;
    second_3      <= second_2;
  end

  // products
  logic signed [31:0] first_4;
  logic signed [31:0] second_4;
  logic [4:0]         write_word_4;
  logic               second_4_cycle;

  always_ff @(posedge clk) begin
    first_4        <= {first_high_3, 8'd0} + 32'(first_low_3);
    second_4       <= {second_high_3, 8'd0} + 32'(second_low_3);
    write_word_4   <= write_word_3;
    second_4_cycle <= second_3;
  end

  // rounded sum and write-back
  logic signed [31:0] sum_4;
  logic [15:0]        result;

  assign sum_4  = second_4_cycle ? first_4 + second_4 : first_4 - second_4;
  assign result = 16'((sum_4 + 32'sd8192) >>> 14);

  // Row 7 has no phase step, so its Q words (29 and 31) stay zero and need no register.
  for (genvar w = 0; w < 32; w++) begin : g_word
    if (w == 29 || w == 31) begin : g_zero
      assign words[w] = 16'd0;
    end else begin : g_register
      always_ff @(posedge clk) begin
        if (start) begin
          words[w] <= (w == 0 || w == 6) ? 16'd16384 : 16'd0;
        end else if (stage_valid[3] && write_word_4 == 5'(w)) begin
          words[w] <= result;
        end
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
