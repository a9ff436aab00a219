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

endmodule
