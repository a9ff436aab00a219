module bfr_phase_align (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [5:0]   in_index,
  input  logic [511:0] in_matrix,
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

  localparam logic [2:0] FREE      = 3'd0;
  localparam logic [2:0] PASS      = 3'd1;
  localparam logic [2:0] PRODUCT   = 3'd2;
  localparam logic [2:0] ANGLE     = 3'd3;
  localparam logic [2:0] DEROTATE  = 3'd4;
  localparam logic [2:0] HOLD      = 3'd5;

  // Both matrices are circular shift registers read at entry 0, so they need no
  // read multiplexers. An entry takes two cycles on the two multipliers (real part,
  // then imaginary part), so both passes shift on odd counts only. A derotated
  // entry re-enters at entry 15 two shifts after its read, so the derotation pass
  // takes 18 shifts instead of 16.
  localparam logic [5:0] LAST_PRODUCT_COUNT  = 6'd31;
  localparam logic [5:0] LAST_DEROTATE_COUNT = 6'd35;

  logic [2:0]  state;
  logic [5:0]  count;
  logic        accept;
  logic        shift;
  logic        copy_previous;
  logic [2:0]  stage_valid;
  logic        column_1;
  logic        cordic_start;
  logic        cordic_done;
  logic [15:0] cordic_angle;

  logic [31:0] current [16];
  logic [31:0] previous [16];
  logic [15:0] phase [2];

  // control
  assign in_ready = state == FREE;
  assign accept   = state == FREE && in_valid;
  assign shift    = (state == PRODUCT || state == DEROTATE) && count[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= FREE;
      count        <= 6'd0;
      column_1     <= 1'b0;
      stage_valid  <= 3'd0;
      cordic_start <= 1'b0;
    end else begin
      stage_valid  <= {stage_valid[1:0], state == PRODUCT};
      cordic_start <= 1'b0;
      case (state)
        FREE: begin
          if (accept) begin
            count <= 6'd0;
            if (in_abort) begin
              state <= HOLD;
            end else if (in_index == 6'd0) begin
              state <= PASS;
            end else begin
              state <= PRODUCT;
            end
          end
        end
        PASS: begin
          state <= HOLD;
        end
        PRODUCT: begin
          count <= count + 6'd1;
          if (count == LAST_PRODUCT_COUNT) begin
            state <= ANGLE;
            count <= 6'd0;
          end
        end
        ANGLE: begin
          if (count == 6'd0 && stage_valid == 3'b100) begin
            count        <= 6'd1;
            column_1     <= 1'b0;
            cordic_start <= 1'b1;
          end
          if (cordic_done) begin
            column_1 <= 1'b1;
            if (column_1) begin
              state <= DEROTATE;
              count <= 6'd0;
            end else begin
              cordic_start <= 1'b1;
            end
          end
        end
        DEROTATE: begin
          count <= count + 6'd1;
          if (count == LAST_DEROTATE_COUNT) begin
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
    if (accept) begin
      out_index <= in_index;
      out_slot  <= in_slot;
      out_last  <= in_last;
      out_abort <= in_abort;
    end
  end

  // matrices
  logic [31:0] derotated;

  assign copy_previous = state == PASS || (state == ANGLE && cordic_start && !column_1);

  always_ff @(posedge clk) begin
    if (accept) begin
      for (int e = 0; e < 16; e++) begin
        current[e] <= in_matrix[32 * e +: 32];
      end
    end else if (shift) begin
      for (int e = 0; e < 15; e++) begin
        current[e] <= current[e + 1];
      end
      current[15] <= state == DEROTATE ? derotated : current[0];
    end
  end

  always_ff @(posedge clk) begin
    if (copy_previous) begin
      previous <= current;
    end else if (state == PRODUCT && count[0]) begin
      for (int e = 0; e < 15; e++) begin
        previous[e] <= previous[e + 1];
      end
      previous[15] <= previous[0];
    end
  end

  // running phase sums
  always_ff @(posedge clk) begin
    if (state == PASS) begin
      phase[0] <= 16'd0;
      phase[1] <= 16'd0;
    end else if (cordic_done) begin
      phase[column_1] <= phase[column_1] + cordic_angle;
    end
  end

  // derotation angle, (phase + 32) >> 6 on the 1,024 grid
  // It is registered two cycles ahead of the read that uses it, which is why the
  // column here is the one of count + 2.
  logic       turn_column;
  logic [9:0] turn;

  assign turn_column = state == DEROTATE && !count[1];

  always_ff @(posedge clk) begin
    turn <= phase[turn_column][15:6] + 10'(phase[turn_column][5]);
  end

  // operand read and table lookup
  // The table is addressed one cycle ahead of the read, so that the operand
  // select sits in front of a register rather than in front of the multipliers.
  logic signed [15:0] cos_1;
  logic signed [15:0] sin_1;
  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [15:0] b_first_2;
  logic signed [15:0] b_second_2;
  logic               column_2;
  logic               imag_2;

  bfr_sincos_rom u_sincos_rom (
    .clk       (clk),
    .angle     (turn),
    .cos_value (cos_1),
    .sin_value (sin_1)
  );

  // conj(a) * b with a = previous entry, or a = (cos, sin) when derotating.
  // The real part is a.re * b.re + a.im * b.im and the imaginary part is
  // a.re * b.im - a.im * b.re, so the two multipliers take b's halves swapped.
  always_ff @(posedge clk) begin
    a_real     <= state == DEROTATE ? cos_1 : previous[0][15:0];
    a_imag     <= state == DEROTATE ? sin_1 : previous[0][31:16];
    b_first_2  <= count[0] ? current[0][31:16] : current[0][15:0];
    b_second_2 <= count[0] ? current[0][15:0] : current[0][31:16];
    column_2   <= count[1];
    imag_2     <= count[0];
  end

  // partial products, operand b split into a signed high and an unsigned low byte
  logic signed [23:0] first_high_3;
  logic signed [24:0] first_low_3;
  logic signed [23:0] second_high_3;
  logic signed [24:0] second_low_3;
  logic               column_3;
  logic               imag_3;

  always_ff @(posedge clk) begin
    first_high_3  <= a_real * $signed(b_first_2[15:8]);
    first_low_3   <= a_real * $signed({1'b0, b_first_2[7:0]});
    second_high_3 <= a_imag * $signed(b_second_2[15:8]);
    second_low_3  <= a_imag * $signed({1'b0, b_second_2[7:0]});
    column_3      <= column_2;
    imag_3        <= imag_2;
  end

  // products, summed or differenced exactly
  logic signed [32:0] part_4;
  logic               column_4;
  logic               imag_4;

  always_ff @(posedge clk) begin
    if (imag_3) begin
      part_4 <= 33'($signed({first_high_3, 8'd0})) + 33'(first_low_3) - 33'($signed({second_high_3, 8'd0})) - 33'(second_low_3);
    end else begin
      part_4 <= 33'($signed({first_high_3, 8'd0})) + 33'(first_low_3) + 33'($signed({second_high_3, 8'd0})) + 33'(second_low_3);
    end
    column_4 <= column_3;
    imag_4   <= imag_3;
  end

  // inner products, exact
  logic signed [35:0] sum_real [2];
  logic signed [35:0] sum_imag [2];

  always_ff @(posedge clk) begin
    if (accept) begin
      sum_real[0] <= 36'sd0;
      sum_real[1] <= 36'sd0;
      sum_imag[0] <= 36'sd0;
      sum_imag[1] <= 36'sd0;
    end else if (stage_valid[2] && imag_4) begin
      sum_imag[column_4] <= sum_imag[column_4] + 36'(part_4);
    end else if (stage_valid[2]) begin
      sum_real[column_4] <= sum_real[column_4] + 36'(part_4);
    end
  end

  // derotated entry, real part first
  logic [15:0] part_rounded;

  assign part_rounded = 16'((part_4 + 33'sd8192) >>> 14);

  always_ff @(posedge clk) begin
    if (imag_4) begin
      derotated[31:16] <= part_rounded;
    end else begin
      derotated[15:0] <= part_rounded;
    end
  end

  // angle of the inner product
  bfr_cordic u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (cordic_start),
    .x_in  (sum_real[column_1][33:14]),
    .y_in  (sum_imag[column_1][33:14]),
    .done  (cordic_done),
    .angle (cordic_angle)
  );

  // output
  assign out_valid = state == HOLD;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      out_matrix[32 * e +: 32] = current[e];
    end
  end

endmodule
