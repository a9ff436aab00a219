module bfr_bfly_unit #(
  parameter int UNIT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic [4:0]  k1_base,

  input  logic        load_valid,
  input  logic        load_half,
  input  logic [4:0]  load_index,
  input  logic [31:0] load_data,
  input  logic        load_by_k1,
  input  logic [9:0]  load_exponent,

  input  logic        bf_valid,
  input  logic        bf_half,
  input  logic [2:0]  bf_stage,
  input  logic [3:0]  bf_index,
  input  logic        bf_inverse,
  input  logic        bf_scale,

  input  logic        cb_valid,
  input  logic [4:0]  cb_index,
  output logic        cb_out_valid,
  output logic [31:0] cb_out_data,

  input  logic        rd_valid,
  input  logic        rd_half,
  input  logic [4:0]  rd_index,
  output logic [31:0] rd_data
);

  localparam logic [4:0] UNIT_OFFSET = 5'(UNIT);

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    bitrev5 = {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  function automatic logic [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      sat16 = 16'h7fff;
    end else if (value < -19'sd32768) begin
      sat16 = 16'h8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  // load stage 1: inputs
  logic        load_valid_s1;
  logic        load_half_s1;
  logic [4:0]  load_word_s1;
  logic [31:0] load_data_s1;
  logic        load_by_k1_s1;
  logic [9:0]  load_exponent_s1;
  logic [4:0]  k1_s1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid_s1 <= 1'b0;
    end else begin
      load_valid_s1 <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      load_half_s1     <= load_half;
      load_word_s1     <= bitrev5(load_index);
      load_data_s1     <= load_data;
      load_by_k1_s1    <= load_by_k1;
      load_exponent_s1 <= load_exponent;
      k1_s1            <= k1_base + UNIT_OFFSET;
    end
  end

  // load stage 2: twiddle exponent
  logic        load_valid_s2;
  logic        load_half_s2;
  logic [4:0]  load_word_s2;
  logic [31:0] load_data_s2;
  logic [9:0]  load_exponent_s2;
  logic [9:0]  load_scaled_exponent;

  assign load_scaled_exponent = load_exponent_s1 * {5'd0, k1_s1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid_s2 <= 1'b0;
    end else begin
      load_valid_s2 <= load_valid_s1;
    end
  end

  always_ff @(posedge clk) begin
    load_half_s2     <= load_half_s1;
    load_word_s2     <= load_word_s1;
    load_data_s2     <= load_data_s1;
    load_exponent_s2 <= load_by_k1_s1 ? load_scaled_exponent : load_exponent_s1;
  end

  // load stage 3: twiddle table
  logic               load_valid_s3;
  logic               load_half_s3;
  logic [4:0]         load_word_s3;
  logic [31:0]        load_data_s3;
  logic signed [15:0] load_twiddle_re_s3;
  logic signed [15:0] load_twiddle_im_s3;

  bfr_twiddle_rom u_load_twiddle (
    .clk      (clk),
    .exponent (load_exponent_s2),
    .real_part(load_twiddle_re_s3),
    .imag_part(load_twiddle_im_s3)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid_s3 <= 1'b0;
    end else begin
      load_valid_s3 <= load_valid_s2;
    end
  end

  always_ff @(posedge clk) begin
    load_half_s3 <= load_half_s2;
    load_word_s3 <= load_word_s2;
    load_data_s3 <= load_data_s2;
  end

  // load stage 4: products
  logic               load_valid_s4;
  logic               load_half_s4;
  logic [4:0]         load_word_s4;
  logic signed [15:0] load_re_s3;
  logic signed [15:0] load_im_s3;
  logic signed [7:0]  load_twiddle_re_high_s3;
  logic signed [7:0]  load_twiddle_im_high_s3;
  logic signed [8:0]  load_twiddle_re_low_s3;
  logic signed [8:0]  load_twiddle_im_low_s3;
  logic signed [23:0] load_product_rr_high_s4;
  logic signed [23:0] load_product_ii_high_s4;
  logic signed [23:0] load_product_ri_high_s4;
  logic signed [23:0] load_product_ir_high_s4;
  logic signed [24:0] load_product_rr_low_s4;
  logic signed [24:0] load_product_ii_low_s4;
  logic signed [24:0] load_product_ri_low_s4;
  logic signed [24:0] load_product_ir_low_s4;

  assign load_re_s3 = load_data_s3[15:0];
  assign load_im_s3 = load_data_s3[31:16];

  assign load_twiddle_re_high_s3 = load_twiddle_re_s3[15:8];
  assign load_twiddle_im_high_s3 = load_twiddle_im_s3[15:8];
  assign load_twiddle_re_low_s3  = {1'b0, load_twiddle_re_s3[7:0]};
  assign load_twiddle_im_low_s3  = {1'b0, load_twiddle_im_s3[7:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid_s4 <= 1'b0;
    end else begin
      load_valid_s4 <= load_valid_s3;
    end
  end

  always_ff @(posedge clk) begin
    load_half_s4            <= load_half_s3;
    load_word_s4            <= load_word_s3;
    load_product_rr_high_s4 <= load_re_s3 * load_twiddle_re_high_s3;
    load_product_ii_high_s4 <= load_im_s3 * load_twiddle_im_high_s3;
    load_product_ri_high_s4 <= load_re_s3 * load_twiddle_im_high_s3;
    load_product_ir_high_s4 <= load_im_s3 * load_twiddle_re_high_s3;
    load_product_rr_low_s4  <= load_re_s3 * load_twiddle_re_low_s3;
    load_product_ii_low_s4  <= load_im_s3 * load_twiddle_im_low_s3;
    load_product_ri_low_s4  <= load_re_s3 * load_twiddle_im_low_s3;
    load_product_ir_low_s4  <= load_im_s3 * load_twiddle_re_low_s3;
  end

  // load stage 5: sum and round
  // the result is cut to 16 bits without saturation, because a load sample of
  // magnitude up to 32,000 (one is 16,384) stays inside that range
  logic               load_valid_s5;
  logic               load_half_s5;
  logic [4:0]         load_word_s5;
  logic [31:0]        load_result_s5;
  logic [15:0]        load_rounded_re;
  logic [15:0]        load_rounded_im;

  assign load_rounded_re = 16'((((32'(load_product_rr_high_s4) - 32'(load_product_ii_high_s4)) <<< 8)
                                + 32'(load_product_rr_low_s4) - 32'(load_product_ii_low_s4) + 32'sd8192) >>> 14);
  assign load_rounded_im = 16'((((32'(load_product_ri_high_s4) + 32'(load_product_ir_high_s4)) <<< 8)
                                + 32'(load_product_ri_low_s4) + 32'(load_product_ir_low_s4) + 32'sd8192) >>> 14);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid_s5 <= 1'b0;
    end else begin
      load_valid_s5 <= load_valid_s4;
    end
  end

  always_ff @(posedge clk) begin
    load_half_s5   <= load_half_s4;
    load_word_s5   <= load_word_s4;
    load_result_s5 <= {load_rounded_im, load_rounded_re};
  end

  // operation stage 1: inputs
  logic       bf_valid_s1;
  logic       cb_valid_s1;
  logic       bf_half_s1;
  logic [2:0] bf_stage_s1;
  logic [3:0] bf_index_s1;
  logic       bf_inverse_s1;
  logic       bf_scale_s1;
  logic [4:0] cb_index_s1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bf_valid_s1 <= 1'b0;
      cb_valid_s1 <= 1'b0;
    end else begin
      bf_valid_s1 <= bf_valid;
      cb_valid_s1 <= cb_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bf_valid) begin
      bf_half_s1    <= bf_half;
      bf_stage_s1   <= bf_stage;
      bf_index_s1   <= bf_index;
      bf_inverse_s1 <= bf_inverse;
      bf_scale_s1   <= bf_scale;
    end
    if (cb_valid) begin
      cb_index_s1 <= cb_index;
    end
  end

  // butterfly pair and twiddle exponent
  logic [4:0] pair_low_word;
  logic [4:0] pair_high_word;
  logic [9:0] pair_exponent;

  always_comb begin
    case (bf_stage_s1)
      3'd0: begin
        pair_low_word  = {bf_index_s1, 1'b0};
        pair_high_word = {bf_index_s1, 1'b1};
        pair_exponent  = 10'd0;
      end
      3'd1: begin
        pair_low_word  = {bf_index_s1[3:1], 1'b0, bf_index_s1[0]};
        pair_high_word = {bf_index_s1[3:1], 1'b1, bf_index_s1[0]};
        pair_exponent  = {1'b0, bf_index_s1[0], 8'd0};
      end
      3'd2: begin
        pair_low_word  = {bf_index_s1[3:2], 1'b0, bf_index_s1[1:0]};
        pair_high_word = {bf_index_s1[3:2], 1'b1, bf_index_s1[1:0]};
        pair_exponent  = {1'b0, bf_index_s1[1:0], 7'd0};
      end
      3'd3: begin
        pair_low_word  = {bf_index_s1[3], 1'b0, bf_index_s1[2:0]};
        pair_high_word = {bf_index_s1[3], 1'b1, bf_index_s1[2:0]};
        pair_exponent  = {1'b0, bf_index_s1[2:0], 6'd0};
      end
      default: begin
        pair_low_word  = {1'b0, bf_index_s1};
        pair_high_word = {1'b1, bf_index_s1};
        pair_exponent  = {1'b0, bf_index_s1, 5'd0};
      end
    endcase
  end

  // read port selection, combine takes word n of both halves
  logic       port_a_half;
  logic       port_b_half;
  logic [4:0] port_a_word;
  logic [4:0] port_b_word;
  logic [9:0] operation_exponent;

  always_comb begin
    if (cb_valid_s1) begin
      port_a_half        = 1'b0;
      port_b_half        = 1'b1;
      port_a_word        = cb_index_s1;
      port_b_word        = cb_index_s1;
      operation_exponent = 10'd0 - {1'b0, cb_index_s1, 4'd0};
    end else begin
      port_a_half        = bf_half_s1;
      port_b_half        = bf_half_s1;
      port_a_word        = pair_low_word;
      port_b_word        = pair_high_word;
      operation_exponent = bf_inverse_s1 ? 10'd0 - pair_exponent : pair_exponent;
    end
  end

  // operation stage 2: read multiplexers and twiddle table
  logic [31:0]        half0_words [32];
  logic [31:0]        half1_words [32];
  logic               bf_valid_s2;
  logic               cb_valid_s2;
  logic               half_s2;
  logic [4:0]         low_word_s2;
  logic [4:0]         high_word_s2;
  logic               scale_s2;
  logic [31:0]        operand_a_s2;
  logic [31:0]        operand_b_s2;
  logic signed [15:0] twiddle_re_s2;
  logic signed [15:0] twiddle_im_s2;

  bfr_twiddle_rom u_butterfly_twiddle (
    .clk      (clk),
    .exponent (operation_exponent),
    .real_part(twiddle_re_s2),
    .imag_part(twiddle_im_s2)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bf_valid_s2 <= 1'b0;
      cb_valid_s2 <= 1'b0;
    end else begin
      bf_valid_s2 <= bf_valid_s1;
      cb_valid_s2 <= cb_valid_s1;
    end
  end

  always_ff @(posedge clk) begin
    half_s2      <= bf_half_s1;
    low_word_s2  <= pair_low_word;
    high_word_s2 <= pair_high_word;
    scale_s2     <= bf_scale_s1 | cb_valid_s1;
    operand_a_s2 <= port_a_half ? half1_words[port_a_word] : half0_words[port_a_word];
    operand_b_s2 <= port_b_half ? half1_words[port_b_word] : half0_words[port_b_word];
  end

  // operation stage 3: products
  logic               bf_valid_s3;
  logic               cb_valid_s3;
  logic               half_s3;
  logic [4:0]         low_word_s3;
  logic [4:0]         high_word_s3;
  logic               scale_s3;
  logic [31:0]        operand_a_s3;
  logic signed [15:0] operand_b_re_s2;
  logic signed [15:0] operand_b_im_s2;
  logic signed [7:0]  twiddle_re_high_s2;
  logic signed [7:0]  twiddle_im_high_s2;
  logic signed [8:0]  twiddle_re_low_s2;
  logic signed [8:0]  twiddle_im_low_s2;
  logic signed [23:0] product_rr_high_s3;
  logic signed [23:0] product_ii_high_s3;
  logic signed [23:0] product_ri_high_s3;
  logic signed [23:0] product_ir_high_s3;
  logic signed [24:0] product_rr_low_s3;
  logic signed [24:0] product_ii_low_s3;
  logic signed [24:0] product_ri_low_s3;
  logic signed [24:0] product_ir_low_s3;

  assign operand_b_re_s2 = operand_b_s2[15:0];
  assign operand_b_im_s2 = operand_b_s2[31:16];

  // each product is split at bit 8 of the twiddle, so that its final carry
  // add moves into the next stage together with the sum of the two products
  assign twiddle_re_high_s2 = twiddle_re_s2[15:8];
  assign twiddle_im_high_s2 = twiddle_im_s2[15:8];
  assign twiddle_re_low_s2  = {1'b0, twiddle_re_s2[7:0]};
  assign twiddle_im_low_s2  = {1'b0, twiddle_im_s2[7:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bf_valid_s3 <= 1'b0;
      cb_valid_s3 <= 1'b0;
    end else begin
      bf_valid_s3 <= bf_valid_s2;
      cb_valid_s3 <= cb_valid_s2;
    end
  end

  always_ff @(posedge clk) begin
    half_s3            <= half_s2;
    low_word_s3        <= low_word_s2;
    high_word_s3       <= high_word_s2;
    scale_s3           <= scale_s2;
    operand_a_s3       <= operand_a_s2;
    product_rr_high_s3 <= operand_b_re_s2 * twiddle_re_high_s2;
    product_ii_high_s3 <= operand_b_im_s2 * twiddle_im_high_s2;
    product_ri_high_s3 <= operand_b_re_s2 * twiddle_im_high_s2;
    product_ir_high_s3 <= operand_b_im_s2 * twiddle_re_high_s2;
    product_rr_low_s3  <= operand_b_re_s2 * twiddle_re_low_s2;
    product_ii_low_s3  <= operand_b_im_s2 * twiddle_im_low_s2;
    product_ri_low_s3  <= operand_b_re_s2 * twiddle_im_low_s2;
    product_ir_low_s3  <= operand_b_im_s2 * twiddle_re_low_s2;
  end

  // operation stage 4: sum and round of the twiddle product
  logic               bf_valid_s4;
  logic               cb_valid_s4;
  logic               half_s4;
  logic [4:0]         low_word_s4;
  logic [4:0]         high_word_s4;
  logic               scale_s4;
  logic [31:0]        operand_a_s4;
  logic signed [17:0] twiddled_re_s4;
  logic signed [17:0] twiddled_im_s4;
  logic signed [17:0] twiddled_re;
  logic signed [17:0] twiddled_im;

  assign twiddled_re = 18'((((32'(product_rr_high_s3) - 32'(product_ii_high_s3)) <<< 8)
                            + 32'(product_rr_low_s3) - 32'(product_ii_low_s3) + 32'sd8192) >>> 14);
  assign twiddled_im = 18'((((32'(product_ri_high_s3) + 32'(product_ir_high_s3)) <<< 8)
                            + 32'(product_ri_low_s3) + 32'(product_ir_low_s3) + 32'sd8192) >>> 14);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bf_valid_s4 <= 1'b0;
      cb_valid_s4 <= 1'b0;
    end else begin
      bf_valid_s4 <= bf_valid_s3;
      cb_valid_s4 <= cb_valid_s3;
    end
  end

  always_ff @(posedge clk) begin
    half_s4        <= half_s3;
    low_word_s4    <= low_word_s3;
    high_word_s4   <= high_word_s3;
    scale_s4       <= scale_s3;
    operand_a_s4   <= operand_a_s3;
    twiddled_re_s4 <= twiddled_re;
    twiddled_im_s4 <= twiddled_im;
  end

  // operation stage 5: add, round and saturate
  logic               bf_valid_s5;
  logic               cb_valid_s5;
  logic               half_s5;
  logic [4:0]         low_word_s5;
  logic [4:0]         high_word_s5;
  logic [31:0]        result_a_s5;
  logic [31:0]        result_b_s5;
  logic signed [18:0] sum_re;
  logic signed [18:0] sum_im;
  logic signed [18:0] difference_re;
  logic signed [18:0] difference_im;
  logic signed [18:0] rounded_sum_re;
  logic signed [18:0] rounded_sum_im;
  logic signed [18:0] rounded_difference_re;
  logic signed [18:0] rounded_difference_im;

  assign sum_re        = 19'(signed'(operand_a_s4[15:0])) + 19'(twiddled_re_s4);
  assign sum_im        = 19'(signed'(operand_a_s4[31:16])) + 19'(twiddled_im_s4);
  assign difference_re = 19'(signed'(operand_a_s4[15:0])) - 19'(twiddled_re_s4);
  assign difference_im = 19'(signed'(operand_a_s4[31:16])) - 19'(twiddled_im_s4);

  assign rounded_sum_re        = scale_s4 ? (sum_re + 19'sd1) >>> 1 : sum_re;
  assign rounded_sum_im        = scale_s4 ? (sum_im + 19'sd1) >>> 1 : sum_im;
  assign rounded_difference_re = scale_s4 ? (difference_re + 19'sd1) >>> 1 : difference_re;
  assign rounded_difference_im = scale_s4 ? (difference_im + 19'sd1) >>> 1 : difference_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bf_valid_s5 <= 1'b0;
      cb_valid_s5 <= 1'b0;
    end else begin
      bf_valid_s5 <= bf_valid_s4;
      cb_valid_s5 <= cb_valid_s4;
    end
  end

  always_ff @(posedge clk) begin
    half_s5      <= half_s4;
    low_word_s5  <= low_word_s4;
    high_word_s5 <= high_word_s4;
    result_a_s5  <= {sat16(rounded_sum_im), sat16(rounded_sum_re)};
    result_b_s5  <= {sat16(rounded_difference_im), sat16(rounded_difference_re)};
  end

  assign cb_out_valid = cb_valid_s5;
  assign cb_out_data  = result_a_s5;

  // butterfly stage 6: write-back
  // the extra register brings the write to the latency of 6 that the
  // transform control counts on, and keeps the store's fan-out off sat16
  logic        bf_valid_s6;
  logic        half_s6;
  logic [4:0]  low_word_s6;
  logic [4:0]  high_word_s6;
  logic [31:0] result_a_s6;
  logic [31:0] result_b_s6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bf_valid_s6 <= 1'b0;
    end else begin
      bf_valid_s6 <= bf_valid_s5;
    end
  end

  always_ff @(posedge clk) begin
    half_s6      <= half_s5;
    low_word_s6  <= low_word_s5;
    high_word_s6 <= high_word_s5;
    result_a_s6  <= result_a_s5;
    result_b_s6  <= result_b_s5;
  end

  // working store
  // a load and a butterfly result never meet on one half, so loads share the
  // first write port of each half with the upper butterfly result
  logic        half0_clk;
  logic        half1_clk;
  logic        half0_load_write;
  logic        half1_load_write;
  logic        half0_butterfly_write;
  logic        half1_butterfly_write;
  logic        half0_first_write;
  logic        half1_first_write;
  logic [4:0]  half0_first_word;
  logic [4:0]  half1_first_word;
  logic [31:0] half0_first_data;
  logic [31:0] half1_first_data;

  assign half0_load_write      = load_valid_s5 & ~load_half_s5;
  assign half1_load_write      = load_valid_s5 & load_half_s5;
  assign half0_butterfly_write = bf_valid_s6 & ~half_s6;
  assign half1_butterfly_write = bf_valid_s6 & half_s6;

  assign half0_first_write = half0_load_write | half0_butterfly_write;
  assign half1_first_write = half1_load_write | half1_butterfly_write;
  assign half0_first_word  = half0_butterfly_write ? low_word_s6 : load_word_s5;
  assign half1_first_word  = half1_butterfly_write ? low_word_s6 : load_word_s5;
  assign half0_first_data  = half0_butterfly_write ? result_a_s6 : load_result_s5;
  assign half1_first_data  = half1_butterfly_write ? result_a_s6 : load_result_s5;

  bfr_clock_gate u_half0_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (half0_first_write),
    .test_en(test_en),
    .gclk   (half0_clk)
  );

  bfr_clock_gate u_half1_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (half1_first_write),
    .test_en(test_en),
    .gclk   (half1_clk)
  );

  always_ff @(posedge half0_clk) begin
    for (int word = 0; word < 32; word++) begin
      if (half0_first_write && half0_first_word == 5'(word)) begin
        half0_words[word] <= half0_first_data;
      end else if (half0_butterfly_write && high_word_s6 == 5'(word)) begin
        half0_words[word] <= result_b_s6;
      end
    end
  end

  always_ff @(posedge half1_clk) begin
    for (int word = 0; word < 32; word++) begin
      if (half1_first_write && half1_first_word == 5'(word)) begin
        half1_words[word] <= half1_first_data;
      end else if (half1_butterfly_write && high_word_s6 == 5'(word)) begin
        half1_words[word] <= result_b_s6;
      end
    end
  end

  // drain port
  logic       rd_half_s1;
  logic [4:0] rd_word_s1;

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      rd_half_s1 <= rd_half;
      rd_word_s1 <= rd_index;
    end
    rd_data <= rd_half_s1 ? half1_words[rd_word_s1] : half0_words[rd_word_s1];
  end

endmodule
