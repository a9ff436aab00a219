module tb_tone_stage #(
  parameter int STAGE = 0
);

  localparam int IN_BITS = STAGE == 0 ? 260 : 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic                 in_valid;
  logic                 in_ready;
  logic [5:0]           in_index;
  logic [IN_BITS-1:0]   in_data;
  logic [1:0]           in_slot;
  logic                 in_last;
  logic                 in_abort;
  logic                 out_valid;
  logic                 out_ready;
  logic [5:0]           out_index;
  logic [511:0]         out_matrix;
  logic [1:0]           out_slot;
  logic                 out_last;
  logic                 out_abort;

  if (STAGE == 0) begin : g_decode
    bfr_angle_decode dut (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (in_valid),
      .in_ready   (in_ready),
      .in_index   (in_index),
      .in_angles  (in_data),
      .in_slot    (in_slot),
      .in_last    (in_last),
      .in_abort   (in_abort),
      .out_valid  (out_valid),
      .out_ready  (out_ready),
      .out_index  (out_index),
      .out_matrix (out_matrix),
      .out_slot   (out_slot),
      .out_last   (out_last),
      .out_abort  (out_abort)
    );
  end else begin : g_align
    bfr_phase_align dut (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (in_valid),
      .in_ready   (in_ready),
      .in_index   (in_index),
      .in_matrix  (in_data),
      .in_slot    (in_slot),
      .in_last    (in_last),
      .in_abort   (in_abort),
      .out_valid  (out_valid),
      .out_ready  (out_ready),
      .out_index  (out_index),
      .out_matrix (out_matrix),
      .out_slot   (out_slot),
      .out_last   (out_last),
      .out_abort  (out_abort)
    );
  end

  // vectors
  logic [IN_BITS-1:0] stimulus [64];
  logic [511:0]       expected [64];
  string              vectors;
  int                 input_gap;
  int                 output_stall;
  int                 errors = 0;

  // stream items: tone 0 to 63, or -1 for an abort
  int send_queue[$];
  int expect_queue[$];
  int received = 0;

  // driver
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (!in_valid || in_ready) begin
      in_valid <= 1'b0;
      if (send_queue.size() > 0 && int'($urandom_range(99)) >= input_gap) begin
        in_valid <= 1'b1;
        in_abort <= send_queue[0] < 0;
        in_index <= 6'(send_queue[0] < 0 ? 0 : send_queue[0]);
        in_last  <= send_queue[0] == 63;
        in_slot  <= 2'(send_queue[0] + 2);
        in_data  <= send_queue[0] < 0 ? 'x : stimulus[send_queue[0]];
        void'(send_queue.pop_front());
      end
    end
  end

  // monitor
  logic         held_valid = 1'b0;
  logic [511:0] held_matrix;
  logic [5:0]   held_index;
  logic         held_abort;

  always @(posedge clk) begin
    out_ready <= int'($urandom_range(99)) >= output_stall;
    if (rst_n) begin
      if (held_valid && (!out_valid || out_matrix != held_matrix || out_index != held_index || out_abort != held_abort)) begin
        $display("ERROR: output changed or dropped while stalled");
        errors++;
      end
      held_valid  <= out_valid && !out_ready;
      held_matrix <= out_matrix;
      held_index  <= out_index;
      held_abort  <= out_abort;
      if (out_valid && out_ready) begin
        if (expect_queue.size() == 0) begin
          $display("ERROR: unexpected output");
          errors++;
        end else begin
          int tone;
          tone = expect_queue.pop_front();
          received++;
          if (tone < 0) begin
            if (!out_abort) begin
              $display("ERROR: expected an abort, got tone %0d", out_index);
              errors++;
            end
          end else if (out_abort || out_index != 6'(tone) || out_last != (tone == 63) || out_slot != 2'(tone + 2)) begin
            $display("ERROR: expected tone %0d, got index %0d abort %0d last %0d slot %0d", tone, out_index, out_abort, out_last, out_slot);
            errors++;
          end else if (out_matrix !== expected[tone]) begin
            $display("ERROR: tone %0d matrix\n  got      %h\n  expected %h", tone, out_matrix, expected[tone]);
            errors++;
          end
        end
      end
    end else begin
      held_valid <= 1'b0;
    end
  end

  task automatic queue_tones(input int first, input int last_tone);
    for (int tone = first; tone <= last_tone; tone++) begin
      send_queue.push_back(tone);
      expect_queue.push_back(tone);
    end
  endtask

  task automatic queue_abort();
    send_queue.push_back(-1);
    expect_queue.push_back(-1);
  endtask

  task automatic wait_drained(input int limit);
    int cycles;
    cycles = 0;
    while ((send_queue.size() > 0 || expect_queue.size() > 0 || in_valid) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= limit) begin
      $display("ERROR: time-out with %0d items to send and %0d expected", send_queue.size(), expect_queue.size());
      errors++;
    end
  endtask

  initial begin
    int start_cycle;
    int cycles;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR");
    end
    if (!$value$plusargs("gap=%d", input_gap)) input_gap = 20;
    if (!$value$plusargs("stall=%d", output_stall)) output_stall = 30;
    $readmemh({vectors, STAGE == 0 ? "/fields.hex" : "/decoded.hex"}, stimulus);
    $readmemh({vectors, STAGE == 0 ? "/decoded.hex" : "/aligned.hex"}, expected);
    if ($isunknown(stimulus[63]) || $isunknown(expected[63])) begin
      $fatal(1, "vectors in %s incomplete", vectors);
    end

    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // a report cut by an abort, an abort alone, then two whole reports
    queue_tones(0, 19);
    queue_abort();
    queue_tones(0, 63);
    wait_drained(100000);
    queue_abort();
    queue_tones(0, 63);
    wait_drained(100000);

    // reset in mid-report, then the report again
    queue_tones(0, 40);
    repeat (1500) @(posedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    send_queue.delete();
    expect_queue.delete();
    repeat (2) @(posedge clk);
    rst_n = 1'b1;
    queue_tones(0, 63);
    wait_drained(100000);

    // throughput without gaps or stalls
    input_gap    = 0;
    output_stall = 0;
    start_cycle  = cycle;
    queue_tones(0, 63);
    wait_drained(100000);
    cycles = cycle - start_cycle;
    $display("RESULT cycles_per_tone %0.1f", real'(cycles) / 64.0);

    if (errors == 0 && received > 0) begin
      $display("PASS %s (%0d transfers)", vectors, received);
    end else begin
      $display("FAIL %s (%0d errors)", vectors, errors);
    end
    $finish;
  end

  final begin
    if (errors != 0) begin
      $error("%0d errors", errors);
    end
  end

endmodule
