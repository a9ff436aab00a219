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

  // each half is split into two banks of 16 words by the parity of the word
  // index. The two words of a butterfly differ in one bit, so they always fall
  // in different banks, and every bank needs only one read port
  function automatic logic parity5(input logic [4:0] value);
    parity5 = ^value;
  endfunction

  // load stage 1: inputs
  logic        load_valid_s1;
  logic        load_half_s1;
  logic        load_bank_s1;
  logic [3:0]  load_entry_s1;
  logic [31:0] load_data_s1;
  logic        load_by_k1_s1;
  logic [9:0]  load_exponent_s1;
  logic [4:0]  k1_s1;
  logic [4:0]  load_word;

  assign load_word = bitrev5(load_index);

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
      load_bank_s1     <= parity5(load_word);
      load_entry_s1    <= load_word[4:1];
      load_data_s1     <= load_data;
      load_by_k1_s1    <= load_by_k1;
      load_exponent_s1 <= load_exponent;
      k1_s1            <= k1_base + UNIT_OFFSET;
    end
  end

  // load stage 2: twiddle exponent
  logic        load_valid_s2;
  logic        load_half_s2;
  logic        load_bank_s2;
  logic [3:0]  load_entry_s2;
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
    load_bank_s2     <= load_bank_s1;
    load_entry_s2    <= load_entry_s1;
    load_data_s2     <= load_data_s1;
    load_exponent_s2 <= load_by_k1_s1 ? load_scaled_exponent : load_exponent_s1;
  end

  // load stage 3: twiddle table
  logic               load_valid_s3;
  logic               load_half_s3;
  logic               load_bank_s3;
  logic [3:0]         load_entry_s3;
  logic signed [15:0] load_re_s3;
  logic signed [16:0] load_data_sum_s3;
  logic signed [16:0] load_data_difference_s3;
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
    load_half_s3            <= load_half_s2;
    load_bank_s3            <= load_bank_s2;
    load_entry_s3           <= load_entry_s2;
    load_re_s3              <= load_data_s2[15:0];
    load_data_sum_s3        <= 17'(signed'(load_data_s2[15:0])) + 17'(signed'(load_data_s2[31:16]));
    load_data_difference_s3 <= 17'(signed'(load_data_s2[31:16])) - 17'(signed'(load_data_s2[15:0]));
  end

  // load stage 4: three products
  // with x = a + ib and w = c + id the products are a(c + d), d(a + b) and
  // c(b - a). Each is split at bit 8 of its register operand, so that its final
  // carry add moves into the next stage with the sum. The result keeps only its
  // low 16 bits, so every part is kept modulo 2**30
  logic               load_valid_s4;
  logic               load_half_s4;
  logic               load_bank_s4;
  logic [3:0]         load_entry_s4;
  logic signed [16:0] load_twiddle_sum;
  logic signed [7:0]  load_re_high;
  logic signed [8:0]  load_re_low;
  logic signed [7:0]  load_twiddle_im_high;
  logic signed [8:0]  load_twiddle_im_low;
  logic signed [7:0]  load_twiddle_re_high;
  logic signed [8:0]  load_twiddle_re_low;
  logic [21:0]        load_product_common_high_s4;
  logic [21:0]        load_product_re_high_s4;
  logic [21:0]        load_product_im_high_s4;
  logic signed [25:0] load_product_common_low_s4;
  logic signed [25:0] load_product_re_low_s4;
  logic signed [25:0] load_product_im_low_s4;

  assign load_twiddle_sum = 17'(load_twiddle_re_s3) + 17'(load_twiddle_im_s3);

  assign load_re_high         = load_re_s3[15:8];
  assign load_re_low          = {1'b0, load_re_s3[7:0]};
  assign load_twiddle_im_high = load_twiddle_im_s3[15:8];
  assign load_twiddle_im_low  = {1'b0, load_twiddle_im_s3[7:0]};
  assign load_twiddle_re_high = load_twiddle_re_s3[15:8];
  assign load_twiddle_re_low  = {1'b0, load_twiddle_re_s3[7:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid_s4 <= 1'b0;
    end else begin
      load_valid_s4 <= load_valid_s3;
    end
  end

  always_ff @(posedge clk) begin
    load_half_s4           <= load_half_s3;
    load_bank_s4           <= load_bank_s3;
    load_entry_s4          <= load_entry_s3;
    load_product_common_high_s4 <= 22'(load_re_high) * 22'(load_twiddle_sum);
    load_product_re_high_s4     <= 22'(load_twiddle_im_high) * 22'(load_data_sum_s3);
    load_product_im_high_s4     <= 22'(load_twiddle_re_high) * 22'(load_data_difference_s3);
    load_product_common_low_s4  <= 26'(load_re_low) * 26'(load_twiddle_sum);
    load_product_re_low_s4      <= 26'(load_twiddle_im_low) * 26'(load_data_sum_s3);
    load_product_im_low_s4      <= 26'(load_twiddle_re_low) * 26'(load_data_difference_s3);
  end

  // load stage 5: sum and round
  // the result is cut to 16 bits without saturation, because a load sample of
  // magnitude up to 32,000 (one is 16,384) stays inside that range
  logic               load_valid_s5;
  logic               load_half_s5;
  logic               load_bank_s5;
  logic [3:0]         load_entry_s5;
  logic [31:0]        load_result_s5;
  logic [29:0]        load_product_common;
  logic [29:0]        load_product_re;
  logic [29:0]        load_product_im;
  logic [15:0]        load_rounded_re;
  logic [15:0]        load_rounded_im;

  assign load_product_common = {load_product_common_high_s4, 8'd0} + 30'(load_product_common_low_s4);
  assign load_product_re     = {load_product_re_high_s4, 8'd0} + 30'(load_product_re_low_s4);
  assign load_product_im     = {load_product_im_high_s4, 8'd0} + 30'(load_product_im_low_s4);

  assign load_rounded_re = 16'((load_product_common - load_product_re + 30'd8192) >> 14);
  assign load_rounded_im = 16'((load_product_common + load_product_im + 30'd8192) >> 14);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid_s5 <= 1'b0;
    end else begin
      load_valid_s5 <= load_valid_s4;
    end
  end

  always_ff @(posedge clk) begin
    load_half_s5   <= load_half_s4;
    load_bank_s5   <= load_bank_s4;
    load_entry_s5  <= load_entry_s4;
    load_result_s5 <= {load_rounded_im, load_rounded_re};
  end

  // operation stage 1: inputs
  logic       bf_valid_s1;
  logic       cb_valid_s1;
  logic       bf_half_s1;
  logic [2:0] bf_stage_s1;
  logic [3:0] bf_index_s1;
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
      bf_scale_s1   <= bf_scale;
    end
    if (cb_valid) begin
      cb_index_s1 <= cb_index;
    end
  end

  // twiddle of the request
  // the table is read in the cycle of the request, so that the twiddle pre-add
  // shares the read stage and the product stage starts from registers
  logic               request_inverse;
  logic [9:0]         request_pair_exponent;
  logic [9:0]         request_base_exponent;
  logic [9:0]         request_exponent;
  logic signed [15:0] twiddle_re_s1;
  logic signed [15:0] twiddle_im_s1;

  always_comb begin
    case (bf_stage)
      3'd0:    request_pair_exponent = 10'd0;
      3'd1:    request_pair_exponent = {1'b0, bf_index[0], 8'd0};
      3'd2:    request_pair_exponent = {1'b0, bf_index[1:0], 7'd0};
      3'd3:    request_pair_exponent = {1'b0, bf_index[2:0], 6'd0};
      default: request_pair_exponent = {1'b0, bf_index, 5'd0};
    endcase
  end

  assign request_inverse       = cb_valid | bf_inverse;
  assign request_base_exponent = cb_valid ? {1'b0, cb_index, 4'd0} : request_pair_exponent;
  assign request_exponent      = request_inverse ? 10'd0 - request_base_exponent : request_base_exponent;

  bfr_twiddle_rom u_butterfly_twiddle (
    .clk      (clk),
    .exponent (request_exponent),
    .real_part(twiddle_re_s1),
    .imag_part(twiddle_im_s1)
  );

  // butterfly pair as bank entries (word bits 4 to 1)
  logic [3:0] pair_low_entry;
  logic [3:0] pair_high_entry;

  always_comb begin
    case (bf_stage_s1)
      3'd0: begin
        pair_low_entry  = bf_index_s1;
        pair_high_entry = bf_index_s1;
      end
      3'd1: begin
        pair_low_entry  = {bf_index_s1[3:1], 1'b0};
        pair_high_entry = {bf_index_s1[3:1], 1'b1};
      end
      3'd2: begin
        pair_low_entry  = {bf_index_s1[3:2], 1'b0, bf_index_s1[1]};
        pair_high_entry = {bf_index_s1[3:2], 1'b1, bf_index_s1[1]};
      end
      3'd3: begin
        pair_low_entry  = {bf_index_s1[3], 1'b0, bf_index_s1[2:1]};
        pair_high_entry = {bf_index_s1[3], 1'b1, bf_index_s1[2:1]};
      end
      default: begin
        pair_low_entry  = {1'b0, bf_index_s1[3:1]};
        pair_high_entry = {1'b1, bf_index_s1[3:1]};
      end
    endcase
  end

  // the low word has the parity of bf_index
  logic       pair_low_bank;
  logic [3:0] pair_bank0_entry;
  logic [3:0] pair_bank1_entry;

  assign pair_low_bank    = ^bf_index_s1;
  assign pair_bank0_entry = pair_low_bank ? pair_high_entry : pair_low_entry;
  assign pair_bank1_entry = pair_low_bank ? pair_low_entry : pair_high_entry;

  // bank read addresses
  // the drain never reads the half that a butterfly or a combine reads in the
  // same cycle, so a half not used by the butterfly serves the combine or the drain
  logic       rd_half_s1;
  logic [4:0] rd_word_s1;
  logic [3:0] half0_read_entry [2];
  logic [3:0] half1_read_entry [2];
  logic [3:0] other_read_entry;
  logic       half0_butterfly_read;
  logic       half1_butterfly_read;

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      rd_half_s1 <= rd_half;
      rd_word_s1 <= rd_index;
    end
  end

  assign half0_butterfly_read = bf_valid_s1 & ~bf_half_s1;
  assign half1_butterfly_read = bf_valid_s1 & bf_half_s1;
  assign other_read_entry     = cb_valid_s1 ? cb_index_s1[4:1] : rd_word_s1[4:1];

  assign half0_read_entry[0] = half0_butterfly_read ? pair_bank0_entry : other_read_entry;
  assign half0_read_entry[1] = half0_butterfly_read ? pair_bank1_entry : other_read_entry;
  assign half1_read_entry[0] = half1_butterfly_read ? pair_bank0_entry : other_read_entry;
  assign half1_read_entry[1] = half1_butterfly_read ? pair_bank1_entry : other_read_entry;

  // operation stage 2: bank reads and pre-adds
  logic [31:0]        store_words [2][2][16];
  logic [31:0]        bank_words [2][2];
  logic               bf_valid_s2;
  logic               cb_valid_s2;
  logic               half_s2;
  logic               low_bank_s2;
  logic [3:0]         bank0_entry_s2;
  logic [3:0]         bank1_entry_s2;
  logic               scale_s2;
  logic               operand_a_half;
  logic               operand_a_bank;
  logic               operand_b_half;
  logic               operand_b_bank;
  logic [31:0]        operand_a_s2;
  logic [31:0]        operand_b_word;
  logic signed [15:0] operand_b_re_s2;
  logic signed [16:0] operand_sum_s2;
  logic signed [16:0] operand_difference_s2;
  logic signed [15:0] twiddle_re_s2;
  logic signed [15:0] twiddle_im_s2;
  logic signed [16:0] twiddle_sum_s2;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_words[0][bank] = store_words[0][bank][half0_read_entry[bank]];
      bank_words[1][bank] = store_words[1][bank][half1_read_entry[bank]];
    end
  end

  assign operand_a_half = cb_valid_s1 ? 1'b0 : bf_half_s1;
  assign operand_b_half = cb_valid_s1 ? 1'b1 : bf_half_s1;
  assign operand_a_bank = cb_valid_s1 ? parity5(cb_index_s1) : pair_low_bank;
  assign operand_b_bank = cb_valid_s1 ? parity5(cb_index_s1) : ~pair_low_bank;
  assign operand_b_word = bank_words[operand_b_half][operand_b_bank];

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
    half_s2               <= bf_half_s1;
    low_bank_s2           <= pair_low_bank;
    bank0_entry_s2        <= pair_bank0_entry;
    bank1_entry_s2        <= pair_bank1_entry;
    scale_s2              <= bf_scale_s1 | cb_valid_s1;
    operand_a_s2          <= bank_words[operand_a_half][operand_a_bank];
    operand_b_re_s2       <= operand_b_word[15:0];
    operand_sum_s2        <= 17'(signed'(operand_b_word[15:0])) + 17'(signed'(operand_b_word[31:16]));
    operand_difference_s2 <= 17'(signed'(operand_b_word[31:16])) - 17'(signed'(operand_b_word[15:0]));
    twiddle_re_s2         <= twiddle_re_s1;
    twiddle_im_s2         <= twiddle_im_s1;
    twiddle_sum_s2        <= 17'(twiddle_re_s1) + 17'(twiddle_im_s1);
    rd_data               <= bank_words[rd_half_s1][parity5(rd_word_s1)];
  end

  // operation stage 3: three products, formed and split as in the load path
  // the twiddled value fits 17 bits after rounding, so every part is kept
  // modulo 2**31
  logic               bf_valid_s3;
  logic               cb_valid_s3;
  logic               half_s3;
  logic               low_bank_s3;
  logic [3:0]         bank0_entry_s3;
  logic [3:0]         bank1_entry_s3;
  logic               scale_s3;
  logic [31:0]        operand_a_s3;
  logic signed [7:0]  operand_b_re_high;
  logic signed [8:0]  operand_b_re_low;
  logic signed [7:0]  twiddle_im_high;
  logic signed [8:0]  twiddle_im_low;
  logic signed [7:0]  twiddle_re_high;
  logic signed [8:0]  twiddle_re_low;
  logic [22:0]        product_common_high_s3;
  logic [22:0]        product_re_high_s3;
  logic [22:0]        product_im_high_s3;
  logic signed [25:0] product_common_low_s3;
  logic signed [25:0] product_re_low_s3;
  logic signed [25:0] product_im_low_s3;

  assign operand_b_re_high = operand_b_re_s2[15:8];
  assign operand_b_re_low  = {1'b0, operand_b_re_s2[7:0]};
  assign twiddle_im_high   = twiddle_im_s2[15:8];
  assign twiddle_im_low    = {1'b0, twiddle_im_s2[7:0]};
  assign twiddle_re_high   = twiddle_re_s2[15:8];
  assign twiddle_re_low    = {1'b0, twiddle_re_s2[7:0]};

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
    half_s3           <= half_s2;
    low_bank_s3       <= low_bank_s2;
    bank0_entry_s3    <= bank0_entry_s2;
    bank1_entry_s3    <= bank1_entry_s2;
    scale_s3          <= scale_s2;
    operand_a_s3      <= operand_a_s2;
    product_common_high_s3 <= 23'(operand_b_re_high) * 23'(twiddle_sum_s2);
    product_re_high_s3     <= 23'(twiddle_im_high) * 23'(operand_sum_s2);
    product_im_high_s3     <= 23'(twiddle_re_high) * 23'(operand_difference_s2);
    product_common_low_s3  <= 26'(operand_b_re_low) * 26'(twiddle_sum_s2);
    product_re_low_s3      <= 26'(twiddle_im_low) * 26'(operand_sum_s2);
    product_im_low_s3      <= 26'(twiddle_re_low) * 26'(operand_difference_s2);
  end

  // operation stage 4: sum and round of the twiddle product
  logic               bf_valid_s4;
  logic               cb_valid_s4;
  logic               half_s4;
  logic               low_bank_s4;
  logic [3:0]         bank0_entry_s4;
  logic [3:0]         bank1_entry_s4;
  logic               scale_s4;
  logic [31:0]        operand_a_s4;
  logic signed [17:0] twiddled_re_s4;
  logic signed [17:0] twiddled_im_s4;
  logic [30:0]        product_common;
  logic [30:0]        product_re;
  logic [30:0]        product_im;
  logic signed [16:0] twiddled_re;
  logic signed [16:0] twiddled_im;

  assign product_common = {product_common_high_s3, 8'd0} + 31'(product_common_low_s3);
  assign product_re     = {product_re_high_s3, 8'd0} + 31'(product_re_low_s3);
  assign product_im     = {product_im_high_s3, 8'd0} + 31'(product_im_low_s3);

  assign twiddled_re = 17'((product_common - product_re + 31'd8192) >> 14);
  assign twiddled_im = 17'((product_common + product_im + 31'd8192) >> 14);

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
    low_bank_s4    <= low_bank_s3;
    bank0_entry_s4 <= bank0_entry_s3;
    bank1_entry_s4 <= bank1_entry_s3;
    scale_s4       <= scale_s3;
    operand_a_s4   <= operand_a_s3;
    twiddled_re_s4 <= 18'(twiddled_re);
    twiddled_im_s4 <= 18'(twiddled_im);
  end

  // operation stage 5: add, round and saturate
  logic               bf_valid_s5;
  logic               cb_valid_s5;
  logic               half_s5;
  logic               low_bank_s5;
  logic [3:0]         bank0_entry_s5;
  logic [3:0]         bank1_entry_s5;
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
    half_s5        <= half_s4;
    low_bank_s5    <= low_bank_s4;
    bank0_entry_s5 <= bank0_entry_s4;
    bank1_entry_s5 <= bank1_entry_s4;
    result_a_s5    <= {sat16(rounded_sum_im), sat16(rounded_sum_re)};
    result_b_s5    <= {sat16(rounded_difference_im), sat16(rounded_difference_re)};
  end

  assign cb_out_valid = cb_valid_s5;
  assign cb_out_data  = result_a_s5;

  // butterfly stage 6: results sorted by bank
  // the extra register brings the write to the latency of 6 that the
  // transform control counts on, and keeps the store's fan-out off sat16
  logic        bf_valid_s6;
  logic        half_s6;
  logic [3:0]  bank0_entry_s6;
  logic [3:0]  bank1_entry_s6;
  logic [31:0] bank0_result_s6;
  logic [31:0] bank1_result_s6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bf_valid_s6 <= 1'b0;
    end else begin
      bf_valid_s6 <= bf_valid_s5;
    end
  end

  always_ff @(posedge clk) begin
    half_s6         <= half_s5;
    bank0_entry_s6  <= bank0_entry_s5;
    bank1_entry_s6  <= bank1_entry_s5;
    bank0_result_s6 <= low_bank_s5 ? result_b_s5 : result_a_s5;
    bank1_result_s6 <= low_bank_s5 ? result_a_s5 : result_b_s5;
  end

  // bank write ports
  // a load and a butterfly result never meet on one half, and the two results
  // of a butterfly go to different banks, so each bank takes one word a cycle
  logic        half_write [2][2];
  logic [3:0]  half_write_entry [2][2];
  logic [31:0] half_write_data [2][2];
  logic        half_butterfly_write [2];
  logic [3:0]  bank_entry_s6 [2];
  logic [31:0] bank_result_s6 [2];

  assign half_butterfly_write[0] = bf_valid_s6 & ~half_s6;
  assign half_butterfly_write[1] = bf_valid_s6 & half_s6;

  assign bank_entry_s6[0]  = bank0_entry_s6;
  assign bank_entry_s6[1]  = bank1_entry_s6;
  assign bank_result_s6[0] = bank0_result_s6;
  assign bank_result_s6[1] = bank1_result_s6;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int bank = 0; bank < 2; bank++) begin
        half_write[half][bank]       = half_butterfly_write[half]
                                       | (load_valid_s5 & (load_half_s5 == 1'(half))
                                          & (load_bank_s5 == 1'(bank)));
        half_write_entry[half][bank] = half_butterfly_write[half] ? bank_entry_s6[bank] : load_entry_s5;
        half_write_data[half][bank]  = half_butterfly_write[half] ? bank_result_s6[bank] : load_result_s5;
      end
    end
  end

  // working store, one clock gate per word
  // the word gates tie their reset input high, because the store has no reset
  // and a gate held open by rst_n would overwrite every word during a core reset
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      for (genvar entry = 0; entry < 16; entry++) begin : g_word
        logic        word_clk;
        logic [31:0] word;

        bfr_clock_gate u_gate (
          .clk    (clk),
          .rst_n  (1'b1),
          .enable (half_write[half][bank] && half_write_entry[half][bank] == 4'(entry)),
          .test_en(test_en),
          .gclk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
          word <= half_write_data[half][bank];
        end

        assign store_words[half][bank][entry] = word;
      end
    end
  end

endmodule
