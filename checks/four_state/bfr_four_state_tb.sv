`timescale 1ps / 1fs

module bfr_four_state_tb;

  localparam realtime CORE_HALF = 446.4285;
  localparam realtime MAC_HALF = 781.25;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int REG_RESET_CYCLES = 3;
  localparam int MAC_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 400;

  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic reg_clk_en = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic mac_rst_n = 1'b0;
  logic irq;

  logic [63:0] fb_axis_tdata = '0;
  logic [7:0]  fb_axis_tkeep = '0;
  logic        fb_axis_tlast = 1'b0;
  logic        fb_axis_tvalid = 1'b0;
  logic        fb_axis_tready;

  logic [63:0] pc_axis_tdata;
  logic [15:0] pc_axis_tuser;
  logic        pc_axis_tlast;
  logic        pc_axis_tvalid;
  logic        pc_axis_tready = 1'b1;

  logic [7:0]  axil_awaddr = '0;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = 4'hf;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready = 1'b1;
  logic [7:0]  axil_araddr = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready = 1'b1;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  bfr_top dut (.*);

  // set by the probes bound into every clock gate
  bit checking;
  int gates_seen;
  int unknown_gates;
  int closed_gates;

  bind bfr_clock_gate bfr_gate_probe u_probe (
    .clk        (clk),
    .rst_n      (rst_n),
    .gate_enable(gate_enable),
    .gclk       (gclk)
  );

  // clocks
  always #CORE_HALF core_clk = ~core_clk;

  initial begin
    #(MAC_HALF * 0.37);
    forever #MAC_HALF mac_clk = ~mac_clk;
  end

  // reg_clk rises at the core edge after reg_clk_en is sampled high
  logic reg_clk_en_sampled = 1'b0;
  event reg_tick;

  always @(posedge core_clk) begin
    if (reg_clk_en_sampled) begin
      -> reg_tick;
    end
    reg_clk_en_sampled <= reg_clk_en;
  end

  always @(negedge core_clk) begin
    reg_clk_en <= ~reg_clk_en;
  end

  // resets at their minimum lengths, all asserted from power-up
  realtime core_release;
  realtime reg_release;
  realtime mac_release;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release = $realtime;
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(reg_tick);
    @(negedge core_clk);
    reg_rst_n = 1'b1;
    reg_release = $realtime;
  end

  initial begin
    repeat (MAC_RESET_CYCLES) @(posedge mac_clk);
    @(negedge mac_clk);
    mac_rst_n = 1'b1;
    mac_release = $realtime;
  end

  // control outputs and reset-control outputs
  localparam int PORT_COUNT = 9;
  localparam int INTERNAL_COUNT = 8;
  string port_names [PORT_COUNT] = '{"fb_axis_tready", "pc_axis_tvalid", "pc_axis_tlast", "axil_awready",
    "axil_wready", "axil_bvalid", "axil_arready", "axil_rvalid", "irq"};
  string internal_names [INTERNAL_COUNT] = '{"core_rst_n", "reg_rst_n", "mac_rst_n", "fe_rst_n",
    "core_in_reset", "reg_edge", "test_en", "reg_clk"};
  logic [PORT_COUNT-1:0] port_values;
  logic [INTERNAL_COUNT-1:0] internal_values;
  int port_unknown [PORT_COUNT];
  int internal_unknown [INTERNAL_COUNT];
  int samples;

  assign port_values = {irq, axil_rvalid, axil_arready, axil_bvalid, axil_wready, axil_awready,
    pc_axis_tlast, pc_axis_tvalid, fb_axis_tready};
  assign internal_values = {dut.u_reset_ctrl.reg_clk, dut.u_reset_ctrl.test_en, dut.u_reset_ctrl.reg_edge,
    dut.u_reset_ctrl.core_in_reset, dut.u_reset_ctrl.fe_rst_n, dut.u_reset_ctrl.mac_rst_n,
    dut.u_reset_ctrl.reg_rst_n, dut.u_reset_ctrl.core_rst_n};

  task automatic sample_outputs(string clock_name);
    samples++;
    for (int index = 0; index < PORT_COUNT; index++) begin
      if ($isunknown(port_values[index])) begin
        if (port_unknown[index] == 0) begin
          $display("four_state: %s is %b at %0t (%s edge)", port_names[index], port_values[index], $time, clock_name);
        end
        port_unknown[index]++;
      end
    end
    for (int index = 0; index < INTERNAL_COUNT; index++) begin
      if ($isunknown(internal_values[index])) begin
        if (internal_unknown[index] == 0) begin
          $display("four_state: u_reset_ctrl.%s is %b at %0t", internal_names[index], internal_values[index], $time);
        end
        internal_unknown[index]++;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      sample_outputs("core_clk");
    end
  end

  always @(negedge mac_clk) begin
    if (checking) begin
      sample_outputs("mac_clk");
    end
  end

  // one register write and one read after reset keep the handshake outputs moving
  task automatic register_write(logic [7:0] address, logic [31:0] data);
    @(reg_tick);
    #1;
    axil_awaddr = address;
    axil_wdata = data;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    do @(reg_tick); while (!(axil_awready === 1'b1));
    #1;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    do @(reg_tick); while (!(axil_bvalid === 1'b1));
  endtask

  task automatic register_read(logic [7:0] address, output logic [31:0] data);
    @(reg_tick);
    #1;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    do @(reg_tick); while (!(axil_arready === 1'b1));
    #1;
    axil_arvalid = 1'b0;
    do @(reg_tick); while (!(axil_rvalid === 1'b1));
    data = axil_rdata;
  endtask

  function automatic string padded(string text);
    string result = text;
    while (result.len() < 28) begin
      result = {result, " "};
    end
    return result;
  endfunction

  logic [31:0] id_value;
  realtime last_release;
  realtime last_sample;
  int misses;
  int report;
  string report_path;

  initial begin
    wait (core_rst_n && reg_rst_n && mac_rst_n);
    checking = 1'b1;
    last_release = $realtime;
    $display("four_state: resets released at core %0.1f ps, reg %0.1f ps, mac %0.1f ps", core_release, reg_release,
      mac_release);

    fork
      begin
        repeat (20) @(posedge core_clk);
        register_write(8'h04, 32'h0000_0006);
        register_read(8'h00, id_value);
      end
      begin
        repeat (2000) @(posedge core_clk);
        $display("four_state: register accesses did not finish");
        misses++;
      end
    join_any
    disable fork;
    repeat (RUN_CYCLES) @(posedge core_clk);
    checking = 1'b0;
    last_sample = $realtime;

    if (id_value !== {16'h4246, 8'h03, 8'(dut.BFLY_UNITS)}) begin
      $display("four_state: ID read %h", id_value);
      misses++;
    end
    for (int index = 0; index < PORT_COUNT; index++) begin
      misses += port_unknown[index] != 0;
    end
    for (int index = 0; index < INTERNAL_COUNT; index++) begin
      misses += internal_unknown[index] != 0;
    end
    misses += unknown_gates;
    misses += closed_gates;
    if (gates_seen == 0) begin
      misses++;
    end

    if (!$value$plusargs("report=%s", report_path)) begin
      report_path = "four_state.txt";
    end
    report = $fopen(report_path, "w");
    $fdisplay(report, "Four-state simulation of bfr_top after reset (make four-state)");
    $fdisplay(report, "");
    $fdisplay(report, "Resets asserted from power-up: core_rst_n %0d core_clk, reg_rst_n %0d reg_clk, mac_rst_n %0d mac_clk cycles.",
      CORE_RESET_CYCLES, REG_RESET_CYCLES, MAC_RESET_CYCLES);
    $fdisplay(report, "Checked from the last release at %0.1f ps to %0.1f ps, %0d samples on both clocks.",
      last_release, last_sample, samples);
    $fdisplay(report, "");
    $fdisplay(report, "%s unknown samples", padded("signal"));
    for (int index = 0; index < PORT_COUNT; index++) begin
      $fdisplay(report, "%s %0d", padded(port_names[index]), port_unknown[index]);
    end
    for (int index = 0; index < INTERNAL_COUNT; index++) begin
      $fdisplay(report, "%s %0d", padded({"u_reset_ctrl.", internal_names[index]}), internal_unknown[index]);
    end
    $fdisplay(report, "%s %0d of %0d with an unknown enable after reset", padded("clock gates"), unknown_gates, gates_seen);
    $fdisplay(report, "%s %0d of %0d closed while their domain is in reset", padded("clock gates"), closed_gates, gates_seen);
    $fdisplay(report, "");
    $fdisplay(report, "result: %s", misses == 0 ? "pass" : "MISS");
    $fclose(report);

    if (misses != 0) begin
      $error("four_state: %0d misses", misses);
    end
    $display("four_state: %0d clock gates probed, %0d samples, %0d misses", gates_seen, samples, misses);
    $finish;
  end

endmodule
