module bfr_report_delay_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORT_BEATS = 79;
  localparam int SLOTS [2] = '{1, 2};
  localparam int MAX_STORES = 24;
  localparam int STORE_TIMEOUT = 12000;
  localparam real DRIVE_SKEW = 0.15;
  localparam real MAC_SKEW = 0.3;

  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h10;
  localparam logic [31:0] REPORT_IRQ_EN = 32'h8;
  localparam logic [31:0] IRQ_REPORT = 32'h4;

  // stores alternate between two slots, so that STORED_SLOT changes at each
  int slot = SLOTS[0];
  int previous_slot = 0;

  logic core_clk = 0;
  logic mac_clk = 0;
  logic reg_clk_en;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;
  logic mac_rst_n = 0;
  logic irq;

  logic [63:0] fb_axis_tdata = '0;
  logic [7:0] fb_axis_tkeep = '0;
  logic fb_axis_tlast = 0;
  logic fb_axis_tvalid = 0;
  logic fb_axis_tready;

  logic [63:0] pc_axis_tdata;
  logic [15:0] pc_axis_tuser;
  logic pc_axis_tlast;
  logic pc_axis_tvalid;
  logic pc_axis_tready;

  logic [7:0] axil_awaddr = '0;
  logic axil_awvalid = 0;
  logic axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = 4'hF;
  logic axil_wvalid = 0;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready;
  logic [7:0] axil_araddr = '0;
  logic axil_arvalid = 0;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready;

  logic [7:0] scan_out;

  // partners follow their domain's reset
  assign pc_axis_tready = core_rst_n;
  assign axil_bready = reg_rst_n;
  assign axil_rready = reg_rst_n;

  bfr_top dut (
    .core_clk(core_clk),
    .mac_clk(mac_clk),
    .reg_clk_en(reg_clk_en),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .mac_rst_n(mac_rst_n),
    .irq(irq),
    .fb_axis_tdata(fb_axis_tdata),
    .fb_axis_tkeep(fb_axis_tkeep),
    .fb_axis_tlast(fb_axis_tlast),
    .fb_axis_tvalid(fb_axis_tvalid),
    .fb_axis_tready(fb_axis_tready),
    .pc_axis_tdata(pc_axis_tdata),
    .pc_axis_tuser(pc_axis_tuser),
    .pc_axis_tlast(pc_axis_tlast),
    .pc_axis_tvalid(pc_axis_tvalid),
    .pc_axis_tready(pc_axis_tready),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  int errors = 0;
  int checks = 0;

  function automatic void check(bit good, string what);
    checks++;
    if (good) begin
      $display("check %s: ok", what);
    end else begin
      errors++;
      $display("check %s: FAIL", what);
    end
  endfunction

  // core clock and register phase
  // core edge n is the rising edge at which core_cycle becomes n. reg_clk rises at edge n when
  // reg_clk_en was high at edge n - 1, and reg_phase chooses which parity that is.
  real core_period = 0.892857;
  longint core_cycle = 0;
  int reg_phase = 0;
  bit enable_sampled = 0;
  bit reg_edge_now = 0;

  initial begin
    real half;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("reg_phase=%d", reg_phase));
    reg_clk_en = reg_phase[0];
    half = core_period / 2.0;
    #2.0;
    for (longint n = 1; ; n++) begin
      core_clk = 1;
      core_cycle = n;
      reg_edge_now = enable_sampled;
      enable_sampled = reg_clk_en;
      #(2.0 + real'(2 * n - 1) * half - $realtime);
      core_clk = 0;
      #(2.0 + real'(2 * n) * half - $realtime);
    end
  end

  always @(posedge core_clk) begin
    reg_clk_en <= ~reg_clk_en;
  end

  function automatic bit is_reg_edge(longint edge_number);
    return (edge_number % 2) != (longint'(reg_phase) % 2);
  endfunction

  // the rule above, checked at every edge
  always @(posedge core_clk) begin
    if (core_cycle > 2 && reg_edge_now != is_reg_edge(core_cycle)) begin
      errors++;
      $display("check register edge rule at core edge %0d: FAIL", core_cycle);
    end
  end

  // mac clock, slightly off 640 MHz so that its phase drifts
  initial begin
    real half;
    half = 1.5625 * 1.0003 / 2.0;
    #2.3713;
    for (longint n = 1; ; n++) begin
      mac_clk = 1;
      #(2.3713 + real'(2 * n - 1) * half - $realtime);
      mac_clk = 0;
      #(2.3713 + real'(2 * n) * half - $realtime);
    end
  end

  // cycle ends
  // every wait ends a little after a falling core edge, once the monitors below have sampled it
  task automatic next_cycle();
    @(negedge core_clk);
    #(DRIVE_SKEW);
  endtask

  task automatic wait_until(longint edge_number);
    while (core_cycle < edge_number) begin
      next_cycle();
    end
  endtask

  task automatic next_reg_cycle();
    next_cycle();
    while (!is_reg_edge(core_cycle)) begin
      next_cycle();
    end
  endtask

  // register master
  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    int waited;
    next_reg_cycle();
    axil_awaddr = address;
    axil_wdata = data;
    axil_awvalid = 1;
    axil_wvalid = 1;
    waited = 0;
    while (!(axil_awready && axil_wready) && waited < 100) begin
      next_reg_cycle();
      waited++;
    end
    next_reg_cycle();
    axil_awvalid = 0;
    axil_wvalid = 0;
    waited = 0;
    while (!axil_bvalid && waited < 100) begin
      next_reg_cycle();
      waited++;
    end
    check(axil_bvalid && axil_bresp == 2'b00, $sformatf("write 0x%08h to 0x%02h answered OKAY", data, address));
    next_reg_cycle();
  endtask

  // the read is presented in the register cycle that ends at edge accept_edge, so it is taken there
  task automatic reg_read_at(logic [7:0] address, longint accept_edge, output logic [31:0] data,
                             output bit taken);
    data = 'x;
    taken = 0;
    if (core_cycle > accept_edge - 2 || !is_reg_edge(accept_edge)) begin
      return;
    end
    wait_until(accept_edge - 2);
    axil_araddr = address;
    axil_arvalid = 1;
    wait_until(accept_edge - 1);
    taken = axil_arready;
    next_cycle();
    axil_arvalid = 0;
    if (taken && axil_rvalid) begin
      data = axil_rdata;
    end else begin
      taken = 0;
    end
    next_reg_cycle();
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    bit taken;
    next_reg_cycle();
    reg_read_at(address, core_cycle + 2, data, taken);
    if (!taken) begin
      check(0, $sformatf("read of 0x%02h taken at once", address));
    end
  endtask

  // MAC model
  logic [75:0] report [REPORT_BEATS];
  int reports_queued = 0;
  int reports_sent = 0;

  initial begin
    int beat;
    $readmemh("tests/cases/cb0.report.hex", report);
    forever begin
      @(posedge mac_clk);
      #(MAC_SKEW);
      if (reports_sent == reports_queued || !mac_rst_n) begin
        continue;
      end
      beat = 0;
      while (beat < REPORT_BEATS) begin
        fb_axis_tdata = report[beat][63:0];
        if (beat == 0) begin
          fb_axis_tdata[9:8] = 2'(slot);
        end
        fb_axis_tkeep = report[beat][71:64];
        fb_axis_tlast = report[beat][72];
        fb_axis_tvalid = 1;
        @(negedge mac_clk);
        if (fb_axis_tready) begin
          beat++;
        end
        @(posedge mac_clk);
        #(MAC_SKEW);
      end
      fb_axis_tvalid = 0;
      reports_sent++;
    end
  end

  // profile writes and interrupt
  // the profile bank's macro model hands over its pins through bfr_bank_pins, as in the top-level
  // testbench. An ingest is 256 writes of the slot's bank.
  localparam int INGEST_WRITES = 256;
  int ingests_started = 0;
  int ingests_ended = 0;
  int writes_seen = 0;
  longint first_write = -1;
  longint last_write = -1;
  longint irq_edge = -1;
  logic irq_before = 0;

  always @(negedge core_clk) begin
    if (bfr_bank_pins::written[slot]) begin
      if (writes_seen == 0) begin
        first_write = core_cycle;
        ingests_started++;
      end
      writes_seen++;
      if (writes_seen == INGEST_WRITES) begin
        last_write = core_cycle;
        ingests_ended++;
        writes_seen = 0;
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      bfr_bank_pins::enabled[bank] = 0;
      bfr_bank_pins::written[bank] = 0;
    end
    if (irq === 1'b1 && irq_before !== 1'b1) begin
      irq_edge = core_cycle;
    end
    if (irq !== irq_before && core_cycle > 2 && !is_reg_edge(core_cycle)) begin
      errors++;
      $display("check irq changes only at reg_clk edges, changed at core edge %0d: FAIL", core_cycle);
    end
    irq_before = irq;
  end

  // store edge
  // a read at reg_clk edge e shows SLOT_VALID as 1 exactly when the bit was set at an edge before e.
  // Reads a fixed number of cycles k after an ingest's first write bracket the store lag (set edge
  // minus first write) between lag_low, the last k that read 0, and lag_high, the first that read 1.
  // Ingests whose first write falls in either core phase narrow the bracket to one cycle.
  longint lag_low = -1;
  longint lag_high = -1;

  function automatic longint abs_offset(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic bit lag_known();
    return lag_low >= 0 && lag_high == lag_low + 1;
  endfunction

  task automatic poll_store(longint start);
    longint accept_edge;
    logic [31:0] data;
    bit taken;
    accept_edge = core_cycle + 2;
    if (!is_reg_edge(accept_edge)) begin
      accept_edge++;
    end
    forever begin
      reg_read_at(ADDR_STATUS, accept_edge, data, taken);
      if (!taken) begin
        check(0, "STATUS read taken at its edge while polling");
        return;
      end
      if (data[slot]) begin
        lag_high = accept_edge - start;
        return;
      end
      lag_low = accept_edge - start;
      if (accept_edge - start > STORE_TIMEOUT) begin
        return;
      end
      accept_edge += 4;
    end
  endtask

  task automatic narrow_lag(int index, longint start);
    longint best;
    logic [31:0] data;
    bit taken;
    best = -1;
    for (longint offset = lag_low + 1; offset < lag_high; offset++) begin
      if (is_reg_edge(start + offset)
          && (best < 0 || abs_offset(2 * offset - lag_low - lag_high) < abs_offset(2 * best - lag_low - lag_high))) begin
        best = offset;
      end
    end
    if (best < 0) begin
      return;
    end
    reg_read_at(ADDR_STATUS, start + best, data, taken);
    check(taken, $sformatf("store %0d: STATUS read taken at first write + %0d", index, best));
    if (taken && data[slot]) begin
      lag_high = best;
    end else if (taken) begin
      lag_low = best;
    end
  endtask

  // one store
  // phase 0 is a store whose edge t + 2 is a reg_clk edge. Once the lag is known, one read is taken
  // either at the expected edge of REPORT or one reg_clk cycle later, so that the reads fix that edge
  // through the register port. An IRQ_STATUS read must give REPORT as 0 and then 1, a STATUS read
  // the previous store's STORED_SLOT and then this store's. Each store takes the read of its phase
  // that was taken least often.
  typedef struct {
    int slot;
    longint first;
    longint last;
    longint irq;
  } store_t;

  store_t stores [$];
  int reads_done [2][2][2];

  function automatic bit reads_complete();
    foreach (reads_done[register, phase, late]) begin
      if (reads_done[register][phase][late] == 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic measure_store(int index);
    store_t store;
    longint start;
    longint store_edge;
    longint read_edge;
    logic [31:0] data;
    bit taken;
    int started;
    int ended;
    int phase;
    int late_read;
    int status_read;
    int want;

    slot = SLOTS[index % 2];
    store.slot = slot;
    started = ingests_started;
    ended = ingests_ended;
    start = core_cycle;
    reports_queued++;
    while (ingests_started == started && core_cycle - start < STORE_TIMEOUT) begin
      next_cycle();
    end
    if (ingests_started == started) begin
      check(0, $sformatf("store %0d: profile bank %0d written within %0d core cycles", index, slot, STORE_TIMEOUT));
      return;
    end
    store.first = first_write;

    if (lag_low < 0 || lag_high < 0) begin
      poll_store(store.first);
    end else if (!lag_known()) begin
      narrow_lag(index, store.first);
    end else begin
      store_edge = store.first + lag_low;
      phase = is_reg_edge(store_edge + 2) ? 0 : 1;
      status_read = 0;
      late_read = 0;
      for (int register = 0; register < 2; register++) begin
        for (int late = 0; late < 2; late++) begin
          if (reads_done[register][phase][late] < reads_done[status_read][phase][late_read]) begin
            status_read = register;
            late_read = late;
          end
        end
      end
      read_edge = store_edge + 2 + phase + 2 * late_read;
      if (status_read == 0) begin
        reg_read_at(ADDR_IRQ_STATUS, read_edge, data, taken);
        if (taken) begin
          reads_done[0][phase][late_read]++;
          check(data[2] == late_read[0], $sformatf("store %0d: IRQ_STATUS read taken at t + %0d gives REPORT = %0d, expected %0d",
                                                  index, read_edge - store_edge, data[2], late_read));
        end else begin
          check(0, $sformatf("store %0d: IRQ_STATUS read taken at t + %0d", index, read_edge - store_edge));
        end
      end else begin
        reg_read_at(ADDR_STATUS, read_edge, data, taken);
        if (taken) begin
          reads_done[1][phase][late_read]++;
          want = late_read ? slot : previous_slot;
          check(data[9:8] == 2'(want), $sformatf("store %0d: STATUS read taken at t + %0d gives STORED_SLOT = %0d, expected %0d",
                                                index, read_edge - store_edge, data[9:8], want));
          check(data[slot] == 1'b1, $sformatf("store %0d: STATUS read taken at t + %0d gives SLOT_VALID[%0d] = 1", index,
                                             read_edge - store_edge, slot));
        end else begin
          check(0, $sformatf("store %0d: STATUS read taken at t + %0d", index, read_edge - store_edge));
        end
      end
    end

    while ((ingests_ended == ended || irq_edge < store.first) && core_cycle - start < STORE_TIMEOUT) begin
      next_cycle();
    end
    if (ingests_ended == ended || irq_edge < store.first) begin
      check(0, $sformatf("store %0d: ingest ended and irq set within %0d core cycles", index, STORE_TIMEOUT));
      return;
    end
    store.last = last_write;
    store.irq = irq_edge;
    stores.push_back(store);

    reg_read(ADDR_STATUS, data);
    check(data[slot] == 1'b1, $sformatf("store %0d: SLOT_VALID[%0d] reads 1", index, slot));
    check(data[9:8] == 2'(slot), $sformatf("store %0d: STORED_SLOT reads %0d", index, slot));
    previous_slot = slot;
    reg_write(ADDR_IRQ_STATUS, IRQ_REPORT);
    reg_read(ADDR_IRQ_STATUS, data);
    check(data[2] == 1'b0 && irq === 1'b0, $sformatf("store %0d: REPORT and irq cleared", index));
  endtask

  // every store against the rule, once the lag is known
  task automatic judge_stores();
    string delays [2];
    longint store_edge;
    int phase;
    int delay;
    int seen [2] = '{0, 0};
    delays = '{"", ""};
    foreach (stores[i]) begin
      store_edge = stores[i].first + lag_low;
      phase = is_reg_edge(store_edge + 2) ? 0 : 1;
      delay = int'(stores[i].irq - store_edge);
      seen[phase]++;
      delays[phase] = {delays[phase], (seen[phase] == 1) ? "" : " ", $sformatf("%0d", delay)};
      check(delay == 2 + phase, $sformatf("store %0d: first write %0d, last write %0d, SLOT_VALID[%0d] set at %0d, reg_clk edge at t + %0d, irq set at t + %0d, expected t + %0d",
                                          i, stores[i].first, stores[i].last, stores[i].slot, store_edge, 2 + phase, delay, 2 + phase));
      check(stores[i].last - stores[i].first == stores[0].last - stores[0].first,
            $sformatf("store %0d: ingest span %0d core cycles, as the first store's", i, stores[i].last - stores[i].first));
    end
    $display("store lag: SLOT_VALID set %0d core cycles after the first profile write, %0d after the last", lag_low,
             lag_low - (stores[0].last - stores[0].first));
    $display("report delay, reg_clk edge at t + 2: %s core cycles", delays[0]);
    $display("report delay, reg_clk edge at t + 3: %s core cycles", delays[1]);
  endtask

  // watchdog
  initial begin
    #400000.0;
    $display("check run ended within 400 us: FAIL");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  initial begin
    logic [31:0] data;
    int count;

    repeat (8) next_cycle();
    fork
      begin
        next_cycle();
        core_rst_n = 1;
      end
      begin
        next_reg_cycle();
        reg_rst_n = 1;
      end
      begin
        @(posedge mac_clk);
        #(MAC_SKEW);
        mac_rst_n = 1;
      end
    join
    repeat (16) next_cycle();
    reg_write(ADDR_CTRL, REPORT_IRQ_EN);
    reg_read(ADDR_CTRL, data);
    check(data[3:0] == 4'h8, "CTRL reads REPORT_IRQ_EN alone");

    count = 0;
    while (count < MAX_STORES && !(lag_known() && reads_complete())) begin
      measure_store(count);
      count++;
    end
    check(lag_known(), $sformatf("store lag fixed to one core cycle within %0d stores (%0d to %0d)", count, lag_low,
                                 lag_high - 1));
    check(reads_complete(), $sformatf("both reg_clk phases, each with IRQ_STATUS and STATUS read at both edges, within %0d stores",
                                      count));
    if (lag_known()) begin
      judge_stores();
    end

    $display("test report_delay: %0d checks, %0d failed, %0d stores, %0d core cycles", checks, errors, count,
             core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  end

endmodule
