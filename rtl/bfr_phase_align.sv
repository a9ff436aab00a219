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
  // read multiplexers. A derotated entry re-enters at entry 15 three shifts after
  // its read, so the derotation pass takes 19 shifts instead of 16.
  localparam logic [4:0] LAST_PRODUCT_SHIFT  = 5'd15;
  localparam logic [4:0] LAST_DEROTATE_SHIFT = 5'd18;

  logic [2:0]  state;
  logic [4:0]  count;
  logic        accept;
  logic        shift;
  logic        derotate;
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
  assign shift    = state == PRODUCT || state == DEROTATE;
  assign derotate = state == DEROTATE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= FREE;
      count        <= 5'd0;
      column_1     <= 1'b0;
      stage_valid  <= 3'd0;
      cordic_start <= 1'b0;
    end else begin
      stage_valid  <= {stage_valid[1:0], state == PRODUCT};
      cordic_start <= 1'b0;
      case (state)
        FREE: begin
          if (accept) begin
            count <= 5'd0;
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
          count <= count + 5'd1;
          if (count == LAST_PRODUCT_SHIFT) begin
            state <= ANGLE;
            count <= 5'd0;
          end
        end
        ANGLE: begin
          if (count == 5'd0 && stage_valid == 3'b100) begin
            count        <= 5'd1;
            column_1     <= 1'b0;
            cordic_start <= 1'b1;
          end
          if (cordic_done) begin
            column_1 <= 1'b1;
            if (column_1) begin
              state <= DEROTATE;
              count <= 5'd0;
            end else begin
              cordic_start <= 1'b1;
            end
          end
        end
        DEROTATE: begin
          count <= count + 5'd1;
          if (count == LAST_DEROTATE_SHIFT) begin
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
      current[15] <= derotate ? derotated : current[0];
    end
  end

  always_ff @(posedge clk) begin
    if (copy_previous) begin
      previous <= current;
    end else if (state == PRODUCT) begin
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

  // derotation angles, (phase + 32) >> 6 on the 1,024 grid
  logic [9:0] turn [2];

  always_ff @(posedge clk) begin
    turn[0] <= phase[0][15:6] + 10'(phase[0][5]);
    turn[1] <= phase[1][15:6] + 10'(phase[1][5]);
  end

  // operand read and table lookup, column = entry bit 0
  logic signed [15:0] cos_2;
  logic signed [15:0] sin_2;
  logic [31:0]        a_2;
  logic [31:0]        b_2;
  logic               odd_2;

  bfr_sincos_rom u_sincos_rom (
    .clk       (clk),
    .angle     (turn[count[0]]),
    .cos_value (cos_2),
    .sin_value (sin_2)
  );

  always_ff @(posedge clk) begin
    a_2   <= previous[0];
    b_2   <= current[0];
    odd_2 <= count[0];
  end

  // conj(a) * b with a = previous entry, or a = (cos, sin) when derotating
  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;

  assign a_real = derotate ? cos_2 : a_2[15:0];
  assign a_imag = derotate ? sin_2 : a_2[31:16];
  assign b_real = b_2[15:0];
  assign b_imag = b_2[31:16];

  // partial products, operand b split into a signed high and an unsigned low byte
  logic signed [23:0] rr_high_3;
  logic signed [24:0] rr_low_3;
  logic signed [23:0] ii_high_3;
  logic signed [24:0] ii_low_3;
  logic signed [23:0] ri_high_3;
  logic signed [24:0] ri_low_3;
  logic signed [23:0] ir_high_3;
  logic signed [24:0] ir_low_3;
  logic               odd_3;

  always_ff @(posedge clk) begin
    rr_high_3 <= a_real * $signed(b_real[15:8]);
    rr_low_3  <= a_real * $signed({1'b0, b_real[7:0]});
    ii_high_3 <= a_imag * $signed(b_imag[15:8]);
    ii_low_3  <= a_imag * $signed({1'b0, b_imag[7:0]});
    ri_high_3 <= a_real * $signed(b_imag[15:8]);
    ri_low_3  <= a_real * $signed({1'b0, b_imag[7:0]});
    ir_high_3 <= a_imag * $signed(b_real[15:8]);
    ir_low_3  <= a_imag * $signed({1'b0, b_real[7:0]});
    odd_3     <= odd_2;
  end

  // products
  logic signed [31:0] rr_4;
  logic signed [31:0] ii_4;
  logic signed [31:0] ri_4;
  logic signed [31:0] ir_4;
  logic               odd_4;

  always_ff @(posedge clk) begin
    rr_4  <= {rr_high_3, 8'd0} + 32'(rr_low_3);
    ii_4  <= {ii_high_3, 8'd0} + 32'(ii_low_3);
    ri_4  <= {ri_high_3, 8'd0} + 32'(ri_low_3);
    ir_4  <= {ir_high_3, 8'd0} + 32'(ir_low_3);
    odd_4 <= odd_3;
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
    end else if (stage_valid[2]) begin
      sum_real[odd_4] <= sum_real[odd_4] + 36'(rr_4) + 36'(ii_4);
      sum_imag[odd_4] <= sum_imag[odd_4] + 36'(ri_4) - 36'(ir_4);
    end
  end

  // derotated entry
  logic [15:0] real_rounded;
  logic [15:0] imag_rounded;

  assign real_rounded = 16'((rr_4 + ii_4 + 32'sd8192) >>> 14);
  assign imag_rounded = 16'((ri_4 - ir_4 + 32'sd8192) >>> 14);
  assign derotated    = {imag_rounded, real_rounded};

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
