module tb_frontend;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic         beat_valid;
  logic         beat_ready;
  logic [63:0]  beat_data;
  logic [7:0]   beat_keep;
  logic         beat_last;
  logic         in_report;
  logic         ct_report_done;
  logic         ev_report_ok;
  logic         ev_report_dropped;

  logic         tone_valid;
  logic         tone_ready;
  logic [5:0]   tone_index;
  logic [259:0] tone_angles;
  logic [1:0]   tone_slot;
  logic         tone_last;
  logic         tone_abort;

  logic         dec_valid;
  logic         dec_ready;
  logic [5:0]   dec_index;
  logic [511:0] dec_matrix;
  logic [1:0]   dec_slot;
  logic         dec_last;
  logic         dec_abort;

  logic         ct_wr_valid;
  logic         ct_wr_ready;
  logic [5:0]   ct_wr_index;
  logic [511:0] ct_wr_matrix;
  logic [1:0]   ct_wr_slot;
  logic         ct_wr_last;
  logic         ct_wr_abort;

  bfr_unpack u_unpack (
    .clk              (clk),
    .rst_n            (rst_n),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_keep        (beat_keep),
    .beat_last        (beat_last),
    .in_report        (in_report),
    .fifo_resetting   (1'b0),
    .ct_free          (1'b1),
    .ct_report_done   (ct_report_done),
    .tone_valid       (tone_valid),
    .tone_ready       (tone_ready),
    .tone_index       (tone_index),
    .tone_angles      (tone_angles),
    .tone_slot        (tone_slot),
    .tone_last        (tone_last),
    .tone_abort       (tone_abort),
    .ev_report_ok     (ev_report_ok),
    .ev_report_dropped(ev_report_dropped)
  );

  bfr_angle_decode u_angle_decode (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (tone_valid),
    .in_ready   (tone_ready),
    .in_index   (tone_index),
    .in_angles  (tone_angles),
    .in_slot    (tone_slot),
    .in_last    (tone_last),
    .in_abort   (tone_abort),
    .out_valid  (dec_valid),
    .out_ready  (dec_ready),
    .out_index  (dec_index),
    .out_matrix (dec_matrix),
    .out_slot   (dec_slot),
    .out_last   (dec_last),
    .out_abort  (dec_abort)
  );

  bfr_phase_align u_phase_align (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (dec_valid),
    .in_ready   (dec_ready),
    .in_index   (dec_index),
    .in_matrix  (dec_matrix),
    .in_slot    (dec_slot),
    .in_last    (dec_last),
    .in_abort   (dec_abort),
    .out_valid  (ct_wr_valid),
    .out_ready  (ct_wr_ready),
    .out_index  (ct_wr_index),
    .out_matrix (ct_wr_matrix),
    .out_slot   (ct_wr_slot),
    .out_last   (ct_wr_last),
    .out_abort  (ct_wr_abort)
  );

  // vectors
  logic [75:0]  report [256];
  logic [511:0] aligned [64];
  int           report_beats;
  string        vectors;
  int           errors = 0;

  // feedback FIFO
  logic [72:0] fifo[$];
  int          beat_gap = 30;

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      in_report  <= 1'b0;
    end else begin
      if (beat_valid && beat_ready) begin
        in_report <= !beat_last;
      end
      if (!beat_valid || beat_ready) begin
        beat_valid <= 1'b0;
        if (fifo.size() > 0 && int'($urandom_range(99)) >= beat_gap) begin
          {beat_last, beat_keep, beat_data} <= fifo.pop_front();
          beat_valid <= 1'b1;
        end
      end
    end
  end

  // corner-turn stand-in
  int stall = 30;
  int tones = 0;
  int aborts = 0;
  int reports_ok = 0;
  int reports_dropped = 0;
  int next_tone = 0;
  int report_end [$];

  always @(posedge clk) begin
    ct_wr_ready    <= int'($urandom_range(99)) >= stall;
    ct_report_done <= 1'b0;
    if (rst_n) begin
      reports_ok      <= reports_ok + int'(ev_report_ok);
      reports_dropped <= reports_dropped + int'(ev_report_dropped);
      if (ct_wr_valid && ct_wr_ready) begin
        if (ct_wr_abort) begin
          aborts    <= aborts + 1;
          next_tone <= 0;
        end else begin
          tones     <= tones + 1;
          next_tone <= next_tone == 63 ? 0 : next_tone + 1;
          if (ct_wr_last) begin
            ct_report_done <= 1'b1;
            report_end.push_back(cycle);
          end
          if (int'(ct_wr_index) != next_tone || ct_wr_last != (next_tone == 63) || ct_wr_slot != report[0][9:8]) begin
            $display("ERROR: tone %0d last %0d slot %0d, expected tone %0d", ct_wr_index, ct_wr_last, ct_wr_slot, next_tone);
            errors++;
          end else if (ct_wr_matrix !== aligned[ct_wr_index]) begin
            $display("ERROR: tone %0d matrix\n  got      %h\n  expected %h", ct_wr_index, ct_wr_matrix, aligned[ct_wr_index]);
            errors++;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (cycle > 400000) begin
      $fatal(1, "time-out");
    end
  end

  task automatic push_report(input int keep_beat);
    for (int b = 0; b < report_beats; b++) begin
      logic [72:0] beat;
      beat = report[b][72:0];
      if (b == keep_beat) beat[71:64] = 8'h0F;
      fifo.push_back(beat);
    end
  endtask

  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge clk);
      quiet = (fifo.size() == 0 && !beat_valid && !tone_valid && !dec_valid && !ct_wr_valid) ? quiet + 1 : 0;
    end
    @(negedge clk);
  endtask

  task automatic check(input string name, input int want_tones, input int want_aborts, input int want_ok, input int want_dropped);
    if (tones != want_tones || aborts != want_aborts || reports_ok != want_ok || reports_dropped != want_dropped) begin
      $display("ERROR: %s: tones %0d aborts %0d ok %0d dropped %0d, expected %0d %0d %0d %0d",
               name, tones, aborts, reports_ok, reports_dropped, want_tones, want_aborts, want_ok, want_dropped);
      errors++;
    end else begin
      $display("ok %s: tones %0d aborts %0d ok %0d dropped %0d", name, tones, aborts, reports_ok, reports_dropped);
    end
    tones           = 0;
    aborts          = 0;
    reports_ok      = 0;
    reports_dropped = 0;
    next_tone       = 0;
    report_end.delete();
  endtask

  initial begin
    int period;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemh({vectors, "/report.hex"}, report);
    $readmemh({vectors, "/aligned.hex"}, aligned);
    report_beats = 1;
    while (report_beats < 256 && report[report_beats - 1][72] !== 1'b1) report_beats++;
    if (report_beats < 2 || report_beats == 256) begin
      $fatal(1, "vectors in %s incomplete", vectors);
    end

    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // with gaps and back-pressure, a report cut by a tkeep fault in between
    push_report(-1);
    push_report(40);
    push_report(-1);
    settle();
    check("reports with a fault between", 128 + 64 * 39 / (report_beats - 1), 1, 2, 1);

    // sustained rate: beats at 640/1120 of the core rate, no back-pressure
    beat_gap = 43;
    stall    = 0;
    for (int r = 0; r < 4; r++) begin
      push_report(-1);
    end
    settle();
    period = (report_end[3] - report_end[1]) / 2;
    $display("RESULT frontend_cycles_per_report %0d", period);
    if (period > 8000) begin
      $display("ERROR: %0d cycles a report, more than 8,000", period);
      errors++;
    end
    check("sustained rate", 256, 0, 4, 0);

    if (errors == 0) begin
      $display("PASS %s", vectors);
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
