module bfr_reset_ctrl (
  input  logic core_clk,
  input  logic mac_clk,
  input  logic reg_clk_en,
  input  logic core_rst_n_in,
  input  logic reg_rst_n_in,
  input  logic mac_rst_n_in,
  input  logic test_mode,
  input  logic scan_en,
  input  logic fifo_resetting,
  output logic reg_clk,
  output logic core_rst_n,
  output logic reg_rst_n,
  output logic mac_rst_n,
  output logic fe_rst_n,
  output logic unpack_rst_n,
  output logic core_in_reset,
  output logic reg_edge,
  output logic test_en
);

  assign test_en = test_mode | scan_en;

  // reg_clk phase and gate
  always_ff @(posedge core_clk) begin
    reg_edge <= reg_clk_en;
  end

  // the reset input is tied high because reg_clk must keep its rate in every reset
  bfr_clock_gate u_reg_clk_gate (
    .clk    (core_clk),
    .rst_n  (1'b1),
    .enable (reg_edge),
    .test_en(test_en),
    .gclk   (reg_clk)
  );

  // core reset pipeline
  logic core_rst_stage1_n;

  always_ff @(posedge core_clk) begin
    core_rst_stage1_n <= core_rst_n_in;
    core_rst_n        <= core_rst_stage1_n;
    core_in_reset     <= ~(core_rst_n_in & core_rst_stage1_n & core_rst_n);
    fe_rst_n          <= core_rst_n & ~fifo_resetting;
  end

  // register reset pipeline
  logic reg_rst_stage1_n;

  always_ff @(posedge reg_clk) begin
    reg_rst_stage1_n <= reg_rst_n_in;
    reg_rst_n        <= reg_rst_stage1_n;
  end

  // mac reset pipeline
  logic mac_rst_stage1_n;

  always_ff @(posedge mac_clk) begin
    mac_rst_stage1_n <= mac_rst_n_in;
    mac_rst_n        <= mac_rst_stage1_n;
  end

  // unpacker hold after overlapping resets
  // The FIFO's read side and in_report have no reset, so after a MAC reset that meets a core reset,
  // as at power-up, the unpacker stays in reset until the FIFO handshake of that MAC reset has cleared
  // them. The unpacker leaves a core reset one cycle after the rest of the core, so that a
  // minimum-length core reset still sees the MAC reset through its synchronizer.
  logic mac_rst_at_core_n;
  logic core_rst_late_n;
  logic fifo_unsettled;

  bfr_sync u_mac_rst_sync (
    .clk(core_clk),
    .d  (mac_rst_stage1_n),
    .q  (mac_rst_at_core_n)
  );

  always_ff @(posedge core_clk) begin
    core_rst_late_n <= core_rst_n;
    if (core_in_reset && !mac_rst_at_core_n) begin
      fifo_unsettled <= 1'b1;
    end else if (fifo_resetting && mac_rst_at_core_n) begin
      fifo_unsettled <= 1'b0;
    end
  end

  assign unpack_rst_n = core_rst_n & core_rst_late_n & ~fifo_unsettled;

endmodule
