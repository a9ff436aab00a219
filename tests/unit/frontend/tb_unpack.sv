module tb_unpack;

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
  logic         fifo_resetting = 1'b0;
  logic         ct_free;
  logic         ct_report_done;
  logic         tone_valid;
  logic         tone_ready;
  logic [5:0]   tone_index;
  logic [259:0] tone_angles;
  logic [1:0]   tone_slot;
  logic         tone_last;
  logic         tone_abort;
  logic         ev_report_ok;
  logic         ev_report_dropped;

  bfr_unpack dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_keep        (beat_keep),
    .beat_last        (beat_last),
    .in_report        (in_report),
    .fifo_resetting   (fifo_resetting),
    .ct_free          (ct_free),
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

  // vectors
  logic [75:0]  report [256];
  logic [259:0] fields [64];
  int           report_beats;
  int           tone_bits;
  logic [1:0]   slot;
  string        vectors;
  int           errors = 0;

  // feedback FIFO and its in_report flag
  logic [72:0] fifo[$];
  int          beat_gap = 30;

  always @(posedge clk) begin
    if (fifo_resetting) begin
      fifo.delete();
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

  initial begin
    beat_valid = 1'b0;
    in_report  = 1'b0;
  end

  // corner-turn stand-in
  int  tone_stall = 30;
  int  free_percent = 80;
  int  done_delay = -1;
  bit  hold_done = 0;

  always @(posedge clk) begin
    tone_ready     <= int'($urandom_range(99)) >= tone_stall;
    ct_free        <= int'($urandom_range(99)) < free_percent;
    ct_report_done <= done_delay == 0 && !hold_done;
    if (done_delay >= 0) begin
      done_delay <= done_delay - 1;
    end
    if (rst_n && tone_valid && tone_ready && !tone_abort && tone_last) begin
      done_delay <= int'($urandom_range(20));
    end
  end

  // tone checker
  int tones = 0;
  int aborts = 0;
  int reports_ok = 0;
  int reports_dropped = 0;
  int next_tone = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      reports_ok      <= reports_ok + int'(ev_report_ok);
      reports_dropped <= reports_dropped + int'(ev_report_dropped);
      if (tone_valid && tone_ready) begin
        if (tone_abort) begin
          aborts    <= aborts + 1;
          next_tone <= 0;
        end else begin
          tones     <= tones + 1;
          next_tone <= next_tone == 63 ? 0 : next_tone + 1;
          if (int'(tone_index) != next_tone || tone_last != (next_tone == 63) || tone_slot != slot) begin
            $display("ERROR: tone %0d last %0d slot %0d, expected tone %0d slot %0d", tone_index, tone_last, tone_slot, next_tone, slot);
            errors++;
          end else if (tone_angles !== fields[tone_index]) begin
            $display("ERROR: tone %0d fields\n  got      %h\n  expected %h", tone_index, tone_angles, fields[tone_index]);
            errors++;
          end
        end
      end
    end
  end

  task automatic push_report(input int cut_beat, input int keep_beat, input bit drop_last, input logic [63:0] header_xor);
    for (int b = 0; b < report_beats; b++) begin
      logic [72:0] beat;
      beat = report[b][72:0];
      if (b == 0) beat[63:0] = beat[63:0] ^ header_xor;
      if (b == keep_beat) beat[71:64] = 8'hEF;
      if (b == cut_beat) beat[72] = 1'b1;
      if (b == report_beats - 1 && drop_last) beat[72] = 1'b0;
      fifo.push_back(beat);
      if (b == cut_beat) break;
    end
    if (drop_last) begin
      fifo.push_back({1'b1, 8'hFF, 64'h0123_4567_89ab_cdef});
    end
  endtask

  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 60) begin
      @(posedge clk);
      quiet = (fifo.size() == 0 && !beat_valid && !tone_valid && done_delay < 0) ? quiet + 1 : 0;
    end
    @(negedge clk);
  endtask

  task automatic check(input string name, input int want_tones, input int want_aborts, input int want_ok, input int want_dropped);
    if ((want_tones >= 0 && tones != want_tones) || aborts != want_aborts || reports_ok != want_ok || reports_dropped != want_dropped) begin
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
  endtask

  task automatic wait_tones(input int count);
    while (tones < count) @(posedge clk);
  endtask

  always @(posedge clk) begin
    if (cycle > 400000) begin
      $fatal(1, "time-out");
    end
  end

  // tones sent before a fault in data beat b (1 is the first after the header)
  function automatic int tones_before(input int b);
    return 64 * (b - 1) / tone_bits;
  endfunction

  initial begin
    int partial;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemh({vectors, "/report.hex"}, report);
    $readmemh({vectors, "/fields.hex"}, fields);
    report_beats = 1;
    while (report_beats < 256 && report[report_beats - 1][72] !== 1'b1) report_beats++;
    if (report_beats < 2 || report_beats == 256 || $isunknown(fields[63])) begin
      $fatal(1, "vectors in %s incomplete", vectors);
    end
    tone_bits = report_beats - 1;
    slot      = report[0][9:8];

    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    push_report(-1, -1, 0, 0);
    settle();
    check("good report", 64, 0, 1, 0);

    push_report(-1, -1, 0, 64'h01);
    settle();
    check("bad format", 0, 0, 0, 1);

    push_report(-1, -1, 0, 64'h1 << 15);
    settle();
    check("bad rows", 0, 0, 0, 1);

    push_report(-1, -1, 0, 64'h1 << 12);
    settle();
    check("bad columns", 0, 0, 0, 1);

    push_report(0, -1, 0, 0);
    settle();
    check("tlast on header", 0, 0, 0, 1);

    push_report(-1, 0, 0, 0);
    settle();
    check("tkeep on header", 0, 0, 0, 1);

    push_report(-1, 1, 0, 0);
    settle();
    check("tkeep on first data beat", 0, 0, 0, 1);

    push_report(-1, 40, 0, 0);
    settle();
    check("tkeep on beat 40", tones_before(40), 1, 0, 1);

    push_report(40, -1, 0, 0);
    settle();
    check("tlast on beat 40", tones_before(40), 1, 0, 1);

    push_report(report_beats - 2, -1, 0, 0);
    settle();
    check("tlast one beat early", tones_before(report_beats - 2), 1, 0, 1);

    push_report(-1, report_beats - 1, 0, 0);
    settle();
    check("tkeep on last beat", 63, 1, 0, 1);

    push_report(-1, -1, 1, 0);
    settle();
    check("no tlast on last beat", 63, 1, 0, 1);

    push_report(-1, -1, 0, 0);
    push_report(-1, -1, 0, 0);
    settle();
    check("two reports", 128, 0, 2, 0);

    // FIFO reset inside a report
    push_report(-1, -1, 0, 0);
    wait_tones(10);
    fifo_resetting = 1'b1;
    repeat (6) @(posedge clk);
    fifo_resetting = 1'b0;
    settle();
    check("FIFO reset in mid-report", -1, 0, 0, 1);

    // FIFO reset after tone 63, before the corner-turn reports it written
    hold_done = 1;
    push_report(-1, -1, 0, 0);
    wait_tones(64);
    repeat (30) @(posedge clk);
    fifo_resetting = 1'b1;
    repeat (6) @(posedge clk);
    fifo_resetting = 1'b0;
    hold_done = 0;
    settle();
    check("FIFO reset before report done", 64, 0, 0, 1);

    // core reset inside a report, the rest stays in the FIFO
    push_report(-1, -1, 0, 0);
    wait_tones(10);
    @(posedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    partial = tones;
    settle();
    check("core reset in mid-report", partial, 0, 0, 1);

    // core reset between reports
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    push_report(-1, -1, 0, 0);
    settle();
    check("core reset between reports", 64, 0, 1, 0);

    // back-to-back reports without gaps or stalls
    beat_gap     = 0;
    tone_stall   = 0;
    free_percent = 100;
    partial      = cycle;
    push_report(-1, -1, 0, 0);
    settle();
    $display("RESULT unpack_cycles_per_report %0d", cycle - partial - 60);
    check("full rate", 64, 0, 1, 0);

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
