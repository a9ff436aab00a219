`timescale 1ps / 1fs

module infra_tb;

  localparam int  BFLY_UNITS = 3;
  localparam real CORE_HALF  = 446.4285;
  localparam real MAC_HALF   = 781.25;
  localparam int  DRIVE      = 100;

  string test_name;
  int    phase;
  int    errors;
  int    seed;

  // clocks
  logic core_clk = 1'b0;
  logic mac_clk  = 1'b0;
  logic reg_clk_en;

  initial forever #(CORE_HALF) core_clk = ~core_clk;

  // mac_clk drifts against core_clk by 0.37 ps a cycle with +-2 ps of jitter
  initial begin
    forever begin
      #(MAC_HALF + 0.185 + real'($urandom_range(400)) / 200.0 - 1.0);
      mac_clk = ~mac_clk;
    end
  end

  initial begin
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 0;
    end
    reg_clk_en = phase[0];
  end

  always @(posedge core_clk) begin
    #(DRIVE);
    reg_clk_en = ~reg_clk_en;
  end

  // ports
  logic        core_rst_port = 1'b1;
  logic        reg_rst_port  = 1'b1;
  logic        mac_rst_port  = 1'b1;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;

  logic        reg_clk;
  logic        core_rst_n;
  logic        reg_rst_n;
  logic        mac_rst_n;
  logic        fe_rst_n;
  logic        core_in_reset;
  logic        reg_edge;
  logic        test_en;
  logic        fifo_resetting;

  logic [7:0]  axil_awaddr  = '0;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [31:0] axil_wdata   = '0;
  logic [3:0]  axil_wstrb   = 4'hF;
  logic        axil_wvalid  = 1'b0;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready  = 1'b0;
  logic [7:0]  axil_araddr  = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready  = 1'b0;
  logic        irq;

  logic        auto_replay;
  logic [23:0] window_start;
  logic        replay_cmd_valid;
  logic [1:0]  replay_cmd_slot;
  logic        replay_queue_full = 1'b0;
  logic [3:0]  slot_valid        = 4'h5;
  logic        busy              = 1'b0;
  logic        ev_report_ok      = 1'b0;
  logic        ev_report_dropped = 1'b0;
  logic        ev_replay_done    = 1'b0;
  logic        ev_replay_refused = 1'b0;

  logic [63:0] fb_axis_tdata  = '0;
  logic [7:0]  fb_axis_tkeep  = '0;
  logic        fb_axis_tlast  = 1'b0;
  logic        fb_axis_tvalid = 1'b0;
  logic        fb_axis_tready;

  logic        beat_valid;
  logic        beat_ready = 1'b0;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_last;
  logic        in_report;

  // units under test, connected as in bfr_top
  bfr_reset_ctrl u_reset_ctrl (
    .core_clk      (core_clk),
    .mac_clk       (mac_clk),
    .reg_clk_en    (reg_clk_en),
    .core_rst_n_in (core_rst_port),
    .reg_rst_n_in  (reg_rst_port),
    .mac_rst_n_in  (mac_rst_port),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .fifo_resetting(fifo_resetting),
    .reg_clk       (reg_clk),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .mac_rst_n     (mac_rst_n),
    .fe_rst_n      (fe_rst_n),
    .core_in_reset (core_in_reset),
    .reg_edge      (reg_edge),
    .test_en       (test_en)
  );

  bfr_regs #(
    .BFLY_UNITS(BFLY_UNITS)
  ) u_regs (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .reg_edge         (reg_edge),
    .core_in_reset    (core_in_reset),
    .axil_awaddr      (axil_awaddr),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_bresp       (axil_bresp),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_araddr      (axil_araddr),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .irq              (irq),
    .auto_replay      (auto_replay),
    .window_start     (window_start),
    .replay_cmd_valid (replay_cmd_valid),
    .replay_cmd_slot  (replay_cmd_slot),
    .replay_queue_full(replay_queue_full),
    .slot_valid       (slot_valid),
    .busy             (busy),
    .fifo_resetting   (fifo_resetting),
    .ev_report_ok     (ev_report_ok),
    .ev_report_dropped(ev_report_dropped),
    .ev_replay_done   (ev_replay_done),
    .ev_replay_refused(ev_replay_refused)
  );

  bfr_fb_ingress u_fb_ingress (
    .mac_clk       (mac_clk),
    .mac_rst_n     (mac_rst_n),
    .core_clk      (core_clk),
    .fb_axis_tdata (fb_axis_tdata),
    .fb_axis_tkeep (fb_axis_tkeep),
    .fb_axis_tlast (fb_axis_tlast),
    .fb_axis_tvalid(fb_axis_tvalid),
    .fb_axis_tready(fb_axis_tready),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_keep     (beat_keep),
    .beat_last     (beat_last),
    .in_report     (in_report),
    .fifo_resetting(fifo_resetting),
    .test_en       (test_en)
  );

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  // checks start once the reset pipelines hold known values
  logic checks_on = 1'b0;

  always @(posedge core_clk) begin
    if (core_cycle == 8) begin
      checks_on = 1'b1;
    end
  end

  // core cycle counter and reg_clk phase by the port rule
  longint core_cycle = 0;
  logic   enable_sampled;
  logic   master_due = 1'b0;

  always @(posedge core_clk) begin
    core_cycle++;
    enable_sampled <= reg_clk_en;
  end

  always @(negedge core_clk) begin
    master_due = enable_sampled;
  end

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(DRIVE);
  endtask

  task automatic mac_wait(int cycles);
    repeat (cycles) @(posedge mac_clk);
    #(DRIVE);
  endtask

  // register master, clocked on the core edges that follow reg_clk_en sampled high
  task automatic reg_tick();
    logic due;
    due = 1'b0;
    while (!due) begin
      @(posedge core_clk);
      due = master_due;
    end
    #(DRIVE);
  endtask

  int okay_replay_writes = 0;
  int slverr_replay_writes = 0;

  task automatic axil_write(logic [7:0] address, logic [31:0] data, output logic [1:0] response);
    logic taken;
    axil_awaddr  = address;
    axil_wdata   = data;
    axil_awvalid = 1'b1;
    axil_wvalid  = 1'b1;
    taken = 1'b0;
    while (!taken) begin
      taken = axil_awready && axil_wready;
      reg_tick();
    end
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    if (!axil_bvalid) begin
      fail("write response not one cycle after the write");
    end
    while (!axil_bvalid) begin
      reg_tick();
    end
    response    = axil_bresp;
    axil_bready = 1'b1;
    reg_tick();
    axil_bready = 1'b0;
    if (address[7:2] == 6'h02) begin
      if (response == 2'b00) begin
        okay_replay_writes++;
      end else begin
        slverr_replay_writes++;
      end
    end
  endtask

  task automatic axil_read(logic [7:0] address, output logic [31:0] data);
    logic taken;
    axil_araddr  = address;
    axil_arvalid = 1'b1;
    taken = 1'b0;
    while (!taken) begin
      taken = axil_arready;
      reg_tick();
    end
    axil_arvalid = 1'b0;
    if (!axil_rvalid) begin
      fail("read data not one cycle after the read");
    end
    if (axil_rresp != 2'b00) begin
      fail("read response not OKAY");
    end
    data        = axil_rdata;
    axil_rready = 1'b1;
    reg_tick();
    axil_rready = 1'b0;
  endtask

  task automatic expect_read(logic [7:0] address, logic [31:0] expected);
    logic [31:0] data;
    axil_read(address, data);
    if (data !== expected) begin
      fail($sformatf("read 0x%02h gave 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  task automatic expect_write(logic [7:0] address, logic [31:0] data, logic [1:0] expected);
    logic [1:0] response;
    axil_write(address, data, response);
    if (response !== expected) begin
      fail($sformatf("write 0x%02h answered %0d, expected %0d", address, response, expected));
    end
  endtask

  // replay command check: one command in the core cycle after the reg_clk edge
  // that took an OKAY write to REPLAY, and none anywhere else
  logic       write_offer;
  logic [1:0] write_slot;
  logic       command_expected;
  logic [1:0] command_slot;
  int         commands_seen = 0;

  always @(posedge core_clk) begin
    logic reg_edge_now;
    reg_edge_now = master_due;
    #(DRIVE / 2);
    command_expected = reg_edge_now && write_offer;
    command_slot     = write_slot;
    if (checks_on && replay_cmd_valid !== command_expected) begin
      fail($sformatf("replay_cmd_valid %b, expected %b", replay_cmd_valid, command_expected));
    end
    if (command_expected && replay_cmd_slot !== command_slot) begin
      fail("replay_cmd_slot wrong");
    end
    if (checks_on && replay_cmd_valid === 1'b1) begin
      commands_seen++;
    end
    #(DRIVE);
    write_offer = axil_awvalid && axil_wvalid && axil_awready && axil_wready && axil_awaddr[7:2] == 6'h02
                  && !replay_queue_full;
    write_slot  = axil_wdata[1:0];
  end

  // write acceptance during core reset
  logic core_reset_at_last_reg_edge = 1'b0;
  int   writes_in_core_reset = 0;

  always @(posedge core_clk) begin
    logic accepted;
    logic logic_in_reset;
    if (master_due) begin
      accepted       = axil_awvalid && axil_wvalid && axil_awready;
      logic_in_reset = !core_rst_n;
      if (accepted && core_reset_at_last_reg_edge) begin
        fail("write accepted after the register port saw the core in reset");
      end
      if (accepted && logic_in_reset) begin
        writes_in_core_reset++;
      end
      core_reset_at_last_reg_edge = core_in_reset;
    end
  end

  // reset controller checks
  logic [1:0] core_port_history = 2'b11;

  always @(posedge core_clk) begin
    if (checks_on && core_rst_n !== core_port_history[1]) begin
      fail("core reset pipeline is not two stages");
    end
    if (checks_on && !core_rst_n && !core_in_reset) begin
      fail("core_in_reset low while the core is in reset");
    end
    if (checks_on && !core_rst_n && fe_rst_n) begin
      #1;
      if (fe_rst_n) begin
        fail("fe_rst_n high during core reset");
      end
    end
    if (checks_on && reg_edge !== enable_sampled) begin
      fail("reg_edge is not reg_clk_en delayed by one core cycle");
    end
    core_port_history = {core_port_history[0], core_rst_port};
  end

  // events
  int  events_enabled = 0;
  int  counted_ok = 0;
  int  counted_dropped = 0;
  int  counted_done = 0;
  int  counted_refused = 0;

  always @(posedge core_clk) begin
    #(DRIVE);
    if (events_enabled != 0) begin
      ev_report_ok      = $urandom_range(99) < 60;
      ev_report_dropped = $urandom_range(99) < 50;
      ev_replay_done    = $urandom_range(99) < 70;
      ev_replay_refused = $urandom_range(99) < 40;
    end else begin
      ev_report_ok      = 1'b0;
      ev_report_dropped = 1'b0;
      ev_replay_done    = 1'b0;
      ev_replay_refused = 1'b0;
    end
    if (core_rst_n) begin
      counted_ok      += int'(ev_report_ok);
      counted_dropped += int'(ev_report_dropped);
      counted_done    += int'(ev_replay_done);
      counted_refused += int'(ev_replay_refused);
    end
  end

  // mac stream master; a reset of the port abandons the transfer and restarts the numbering
  int        stream_enabled = 0;
  int        stream_valid_percent = 100;
  int        mac_base = 0;
  int        mac_next = 0;
  int        beats_sent = 0;
  int        report_position = 0;
  int        report_length = 7;
  logic      tready_seen = 1'b0;

  function automatic logic [63:0] beat_word(int number);
    return {32'(number), ~32'(number)};
  endfunction

  always @(posedge mac_clk) begin
    #(DRIVE);
    if (!mac_rst_port) begin
      fb_axis_tvalid = 1'b0;
      mac_next        = mac_base;
      report_position = 0;
    end else begin
      if (fb_axis_tvalid && tready_seen) begin
        beats_sent++;
        mac_next++;
        report_position = fb_axis_tlast ? 0 : report_position + 1;
        fb_axis_tvalid  = 1'b0;
      end
      if (!fb_axis_tvalid && stream_enabled != 0 && $urandom_range(99) < stream_valid_percent) begin
        fb_axis_tvalid = 1'b1;
        fb_axis_tdata  = beat_word(mac_next);
        fb_axis_tkeep  = 8'(mac_next);
        fb_axis_tlast  = report_position == report_length - 1;
      end
    end
    tready_seen = fb_axis_tready;
  end

  // core sink with its model of in_report; from a random start it checks from the
  // first fb_axis_tready after the mac reset, since earlier beats are the power-up contents
  int   sink_ready_percent = 100;
  int   expected_number = 0;
  int   beats_received = 0;
  logic sink_synchronized = 1'b0;
  logic valid_seen = 1'b0;
  logic ready_seen = 1'b0;
  logic [63:0] data_seen;
  logic [7:0]  keep_seen;
  logic        last_seen;
  logic model_in_report = 1'b0;
  int   handshakes_seen = 0;
  logic resetting_seen = 1'b0;

  logic mac_reset_issued = 1'b0;

  always @(posedge core_clk) begin
    #(DRIVE);
    if (valid_seen && ready_seen) begin
      if (sink_synchronized) begin
        if (data_seen !== beat_word(expected_number) || keep_seen !== 8'(expected_number)) begin
          fail($sformatf("beat %0d received as %0h", expected_number, data_seen[63:32]));
        end
      end
      expected_number = int'(data_seen[63:32]) + 1;
      beats_received++;
    end
    if (resetting_seen) begin
      model_in_report = 1'b0;
    end else if (valid_seen && ready_seen) begin
      model_in_report = !last_seen;
    end
    if (sink_synchronized && in_report !== model_in_report) begin
      fail("in_report differs from the popped beats");
    end
    if (fifo_resetting && sink_synchronized) begin
      if (beat_valid) begin
        fail("beat_valid high while the FIFO resets");
      end
      expected_number = mac_base;
    end
    if (!sink_synchronized && mac_reset_issued && fb_axis_tready) begin
      expected_number   = mac_base;
      sink_synchronized = 1'b1;
      model_in_report   = 1'b0;
    end
    if (fifo_resetting && !resetting_seen) begin
      handshakes_seen++;
    end
    resetting_seen = fifo_resetting;
    beat_ready = core_rst_n && $urandom_range(99) < sink_ready_percent;
    valid_seen = beat_valid;
    ready_seen = beat_ready;
    data_seen  = beat_data;
    keep_seen  = beat_keep;
    last_seen  = beat_last;
  end

  // mac reset checks: tready low in reset, and its return measured from the reset's end
  int   mac_cycles_since_reset = -1;
  int   tready_return_worst = 0;
  logic mac_port_seen = 1'b1;

  always @(posedge mac_clk) begin
    if (!mac_rst_n && fb_axis_tready) begin
      fail("fb_axis_tready high during mac reset");
    end
    if (mac_port_seen && !mac_rst_port) begin
      mac_cycles_since_reset = -1;
    end else if (!mac_port_seen && mac_rst_port) begin
      mac_cycles_since_reset = 0;
    end
    if (mac_cycles_since_reset >= 0) begin
      if (fb_axis_tready) begin
        if (mac_cycles_since_reset > tready_return_worst) begin
          tready_return_worst = mac_cycles_since_reset;
        end
        mac_cycles_since_reset = -1;
      end else begin
        mac_cycles_since_reset++;
      end
    end
    mac_port_seen = mac_rst_port;
  end

  // reset drivers
  task automatic pulse_mac_reset(int cycles);
    @(posedge mac_clk);
    #(DRIVE / 2);
    mac_rst_port = 1'b0;
    mac_base     = mac_base + 4096;
    repeat (2) @(posedge mac_clk);
    mac_reset_issued = 1'b1;
    repeat (cycles - 2) @(posedge mac_clk);
    #(DRIVE / 2);
    mac_rst_port = 1'b1;
  endtask

  task automatic pulse_core_reset(int cycles);
    @(posedge core_clk);
    #(DRIVE / 2);
    core_rst_port = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(DRIVE / 2);
    core_rst_port = 1'b1;
  endtask

  task automatic pulse_reg_reset(int reg_cycles);
    reg_tick();
    reg_rst_port = 1'b0;
    repeat (reg_cycles) reg_tick();
    reg_rst_port = 1'b1;
  endtask

  task automatic power_up();
    fork
      pulse_core_reset(4);
      pulse_reg_reset(3);
      pulse_mac_reset(4);
    join
    mac_wait(20);
    reg_tick();
  endtask

  task automatic wait_stream_idle();
    int last;
    last = -1;
    while (last != beats_received) begin
      last = beats_received;
      core_wait(60);
    end
  endtask

  task automatic check_stream_complete(string label);
    if (fb_axis_tvalid) begin
      mac_wait(40);
    end
    wait_stream_idle();
    if (expected_number != mac_next) begin
      fail($sformatf("%s: %0d beats sent after the last reset, stream stopped at %0d", label,
                     mac_next - mac_base, expected_number - mac_base));
    end
  endtask

  // tests
  task automatic test_fifo();
    longint start_cycle;
    int     start_beats;
    real    rate;
    power_up();
    stream_enabled = 1;
    for (int round = 0; round < 20; round++) begin
      stream_valid_percent = $urandom_range(20, 100);
      sink_ready_percent   = $urandom_range(5, 100);
      report_length        = $urandom_range(1, 40);
      mac_wait(400);
    end
    stream_valid_percent = 100;
    sink_ready_percent   = 100;
    mac_wait(50);
    start_beats = beats_sent;
    start_cycle = core_cycle;
    mac_wait(2000);
    rate = real'(beats_sent - start_beats) / (real'(core_cycle - start_cycle) * 2.0 * CORE_HALF / (2.0 * MAC_HALF));
    $display("FIGURE fifo_beats_per_mac_cycle %0.3f", rate);
    if (rate < 0.99) begin
      fail("FIFO does not take a beat every mac_clk cycle");
    end
    stream_enabled = 0;
    check_stream_complete("fifo");
    $display("fifo: %0d beats in order", beats_received);
  endtask

  task automatic test_mac_reset();
    power_up();
    stream_enabled = 1;
    report_length  = 5;
    for (int offset = 0; offset < 48; offset++) begin
      stream_valid_percent = (offset % 3 == 0) ? 100 : 70;
      sink_ready_percent   = (offset % 4 == 0) ? 100 : 40;
      mac_wait(offset);
      pulse_mac_reset(4);
      if (offset % 5 == 4) begin
        mac_wait(offset % 9);
        pulse_mac_reset(4);
      end
      mac_wait(60);
    end
    stream_enabled = 0;
    check_stream_complete("mac_reset");
    if (handshakes_seen < 48) begin
      fail($sformatf("%0d FIFO handshakes for at least 48 resets", handshakes_seen));
    end
    $display("FIGURE mac_reset_tready_return_cycles %0d", tready_return_worst);
    if (tready_return_worst > 16) begin
      fail("fb_axis_tready later than 16 mac_clk cycles after the reset");
    end
  endtask

  task automatic test_core_reset();
    int handshakes_before;
    power_up();
    stream_enabled = 1;
    report_length  = 9;
    handshakes_before = handshakes_seen;
    for (int round = 0; round < 40; round++) begin
      sink_ready_percent = $urandom_range(20, 100);
      core_wait($urandom_range(1, 60));
      pulse_core_reset(round % 8 == 7 ? 200 : 4);
    end
    stream_enabled = 0;
    check_stream_complete("core_reset");
    if (handshakes_seen != handshakes_before) begin
      fail("core reset touched the FIFO handshake");
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    power_up();
    expect_read(8'h00, {16'h4246, 8'h01, 8'(BFLY_UNITS)});
    expect_read(8'h04, 32'h0);
    expect_write(8'h04, 32'hFFFF_FFFD, 2'b00);
    expect_read(8'h04, 32'h5);
    if (!auto_replay) begin
      fail("auto_replay not set");
    end
    expect_write(8'h00, 32'h1234_5678, 2'b00);
    expect_read(8'h00, {16'h4246, 8'h01, 8'(BFLY_UNITS)});
    expect_read(8'h08, 32'h0);
    expect_read(8'h3C, 32'h0);
    expect_write(8'h3C, 32'hFFFF_FFFF, 2'b00);
    for (int slot = 0; slot < 4; slot++) begin
      expect_write(8'h24 + 8'(4 * slot), 32'hFFFF_FFC0 | 32'(slot + 40), 2'b00);
    end
    for (int slot = 0; slot < 4; slot++) begin
      expect_read(8'h25 + 8'(4 * slot), 32'(slot + 40));
      if (window_start[6*slot +: 6] !== 6'(slot + 40)) begin
        fail("window_start output wrong");
      end
    end
    slot_valid        = 4'hA;
    busy              = 1'b1;
    replay_queue_full = 1'b1;
    expect_read(8'h0C, 32'h3A);
    slot_valid        = 4'h5;
    busy              = 1'b0;
    replay_queue_full = 1'b0;
    expect_read(8'h0C, 32'h05);
    expect_read(8'h10, 32'h0);
    ev_pulse_done();
    expect_read(8'h10, 32'h1);
    if (irq) begin
      fail("irq high with DONE_IRQ_EN clear");
    end
    expect_write(8'h04, 32'h2, 2'b00);
    reg_tick();
    if (!irq) begin
      fail("irq low with DONE and DONE_IRQ_EN set");
    end
    expect_write(8'h10, 32'h2, 2'b00);
    expect_read(8'h10, 32'h1);
    expect_write(8'h10, 32'h1, 2'b00);
    expect_read(8'h10, 32'h0);
    reg_tick();
    if (irq) begin
      fail("irq high after DONE was cleared");
    end
    replay_queue_full = 1'b1;
    expect_write(8'h08, 32'h3, 2'b10);
    replay_queue_full = 1'b0;
    expect_read(8'h20, 32'h1);
    expect_read(8'h10, 32'h2);
    expect_write(8'h04, 32'h4, 2'b00);
    reg_tick();
    if (!irq) begin
      fail("irq low with ERROR and ERROR_IRQ_EN set");
    end
    axil_read(8'h14, data);
  endtask

  task automatic ev_pulse_done();
    reg_tick();
    @(posedge core_clk);
    #(DRIVE + 1);
    ev_replay_done = 1'b1;
    @(posedge core_clk);
    #(DRIVE + 1);
    ev_replay_done = 1'b0;
    reg_tick();
    reg_tick();
  endtask

  task automatic test_replay();
    power_up();
    for (int round = 0; round < 200; round++) begin
      replay_queue_full = $urandom_range(99) < 25;
      expect_write(8'h08, 32'(round), replay_queue_full ? 2'b10 : 2'b00);
    end
    replay_queue_full = 1'b0;
    fork
      begin
        for (int round = 0; round < 200; round++) begin
          expect_write(8'h08, 32'(round), 2'b00);
        end
      end
      begin
        for (int round = 0; round < 200; round++) begin
          core_wait($urandom_range(1, 3));
          replay_queue_full = 1'b0;
        end
      end
    join
    core_wait(10);
    expect_read(8'h20, 32'(slverr_replay_writes));
    if (commands_seen != okay_replay_writes) begin
      fail($sformatf("%0d replay commands for %0d accepted writes", commands_seen, okay_replay_writes));
    end
    $display("replay: %0d commands for %0d OKAY and %0d SLVERR writes", commands_seen, okay_replay_writes,
             slverr_replay_writes);
  endtask

  task automatic test_events();
    power_up();
    counted_ok      = 0;
    counted_dropped = 0;
    counted_done    = 0;
    counted_refused = 0;
    events_enabled  = 1;
    core_wait(3000);
    events_enabled = 0;
    core_wait(10);
    expect_read(8'h14, 32'(counted_ok % 65536));
    expect_read(8'h18, 32'(counted_dropped % 65536));
    expect_read(8'h1C, 32'(counted_done % 65536));
    expect_read(8'h20, 32'(counted_refused % 65536));
    expect_read(8'h10, 32'h3);
    $display("events: %0d %0d %0d %0d counted", counted_ok, counted_dropped, counted_done, counted_refused);
  endtask

  task automatic test_core_reset_writes();
    logic [1:0] response;
    power_up();
    for (int round = 0; round < 30; round++) begin
      fork
        pulse_core_reset(round % 3 == 0 ? 4 : 4 + round);
        begin
          core_wait(round % 5);
          for (int write = 0; write < 6; write++) begin
            axil_write(8'h08, 32'(write), response);
          end
        end
      join
    end
    core_wait(10);
    if (commands_seen != okay_replay_writes) begin
      fail($sformatf("%0d replay commands for %0d accepted writes", commands_seen, okay_replay_writes));
    end
    $display("core reset: %0d writes taken at the reg_clk edge at which the core entered reset",
             writes_in_core_reset);
  endtask

  task automatic test_reg_reset();
    power_up();
    events_enabled = 1;
    expect_write(8'h04, 32'h7, 2'b00);
    expect_write(8'h28, 32'h11, 2'b00);
    core_wait(100);
    fork
      pulse_reg_reset(3);
      begin
        reg_tick();
        events_enabled = 0;
      end
    join
    expect_write(8'h2C, 32'h15, 2'b00);
    expect_read(8'h04, 32'h0);
    expect_read(8'h28, 32'h0);
    expect_read(8'h2C, 32'h15);
    expect_read(8'h10, 32'h0);
    expect_read(8'h14, 32'h0);
    if (irq) begin
      fail("irq high after register reset");
    end
  endtask

  task automatic test_random_start();
    mac_wait(3);
    pulse_mac_reset(4);
    stream_enabled = 1;
    report_length  = 6;
    mac_wait(1000);
    stream_enabled = 0;
    check_stream_complete("random_start");
    if (!sink_synchronized) begin
      fail("no FIFO handshake from a random start");
    end
    $display("FIGURE mac_reset_tready_return_cycles %0d", tready_return_worst);
    if (tready_return_worst > 16) begin
      fail("fb_axis_tready later than 16 mac_clk cycles after the reset");
    end
  endtask

  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "fifo";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    case (test_name)
      "fifo":             test_fifo();
      "mac_reset":        test_mac_reset();
      "core_reset":       test_core_reset();
      "registers":        test_registers();
      "replay":           test_replay();
      "events":           test_events();
      "core_reset_writes": test_core_reset_writes();
      "reg_reset":        test_reg_reset();
      "random_start":     test_random_start();
      default:            fail({"unknown test ", test_name});
    endcase
    if (errors == 0) begin
      $display("PASS %s phase %0d", test_name, phase);
    end else begin
      $display("FAIL %s phase %0d: %0d errors", test_name, phase, errors);
    end
    $finish;
  end

  initial begin
    #(50_000_000);
    $display("FAIL %s: time-out", test_name);
    $finish;
  end

endmodule
