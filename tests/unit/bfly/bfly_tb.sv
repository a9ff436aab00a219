module bfly_tb;

  parameter int UNIT = 5;

  localparam int SECTIONS = 8;

  logic        clk;
  logic        rst_n;
  logic [4:0]  k1_base;
  logic        load_valid;
  logic        load_half;
  logic [4:0]  load_index;
  logic [31:0] load_data;
  logic        load_by_k1;
  logic [9:0]  load_exponent;
  logic        bf_valid;
  logic        bf_half;
  logic [2:0]  bf_stage;
  logic [3:0]  bf_index;
  logic        bf_inverse;
  logic        bf_scale;
  logic        cb_valid;
  logic [4:0]  cb_index;
  logic        cb_out_valid;
  logic [31:0] cb_out_data;
  logic        rd_valid;
  logic        rd_half;
  logic [4:0]  rd_index;
  logic [31:0] rd_data;

  bfr_bfly_unit #(
    .UNIT(UNIT)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (1'b0),
    .k1_base      (k1_base),
    .load_valid   (load_valid),
    .load_half    (load_half),
    .load_index   (load_index),
    .load_data    (load_data),
    .load_by_k1   (load_by_k1),
    .load_exponent(load_exponent),
    .bf_valid     (bf_valid),
    .bf_half      (bf_half),
    .bf_stage     (bf_stage),
    .bf_index     (bf_index),
    .bf_inverse   (bf_inverse),
    .bf_scale     (bf_scale),
    .cb_valid     (cb_valid),
    .cb_index     (cb_index),
    .cb_out_valid (cb_out_valid),
    .cb_out_data  (cb_out_data),
    .rd_valid     (rd_valid),
    .rd_half      (rd_half),
    .rd_index     (rd_index),
    .rd_data      (rd_data)
  );

  string section_names [SECTIONS] = '{"reset", "ingest", "replay", "latency", "rounding", "retention", "midreset", "cases"};

  int checks [SECTIONS];
  int faults [SECTIONS];

  task automatic compare(input int when, input int section, input string what,
                         input logic [31:0] seen, input logic [31:0] expected);
    checks[section]++;
    if (seen !== expected) begin
      faults[section]++;
      if (faults[section] <= 10) begin
        $display("cycle %0d %s: %s is %08h, expected %08h", when, section_names[section], what,
                 seen, expected);
      end
    end
  endtask

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  string       path;
  int          file;
  int          cycle;
  int          fields;
  int          section;
  int          cb_check;
  int          cb_expect_valid;
  int          rd_check;
  logic [31:0] cb_expect_data;
  logic [31:0] rd_expect_data;
  int          passed;
  int          failed;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    // apply inputs and compare outputs in the middle of each cycle
    cycle = 0;
    fields = 25;
    while (fields == 25) begin
      @(negedge clk);
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       rst_n, k1_base, load_valid, load_half, load_index, load_data, load_by_k1,
                       load_exponent, bf_valid, bf_half, bf_stage, bf_index, bf_inverse, bf_scale,
                       cb_valid, cb_index, rd_valid, rd_half, rd_index, section, cb_check,
                       cb_expect_valid, cb_expect_data, rd_check, rd_expect_data);
      if (fields == 25) begin
        // the drain shares its bank ports with the butterfly and the combine
        assert (!(rd_valid && (cb_valid || (bf_valid && bf_half == rd_half))))
          else $error("cycle %0d: drain of half %0d in the same cycle as a butterfly or combine reading it",
                      cycle, rd_half);
        if (cb_check != 0) begin
          compare(cycle, section, "cb_out_valid", {31'd0, cb_out_valid}, cb_expect_valid);
          if (cb_expect_valid != 0) begin
            compare(cycle, section, "cb_out_data", cb_out_data, cb_expect_data);
          end
        end
        if (rd_check != 0) begin
          compare(cycle, section, "rd_data", rd_data, rd_expect_data);
        end
        cycle++;
      end else if (fields > 0 || !$feof(file)) begin
        $fatal(1, "line %0d of %s has %0d fields", cycle + 1, path, fields);
      end
    end
    $fclose(file);

    passed = 0;
    failed = 0;
    for (int index = 0; index < SECTIONS; index++) begin
      if (checks[index] == 0) begin
        continue;
      end
      $display("%s: %0d checks, %0d mismatches", section_names[index], checks[index], faults[index]);
      if (faults[index] == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("%0d cycles", cycle);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "butterfly unit bench failed");
    end
    $finish;
  end

endmodule
