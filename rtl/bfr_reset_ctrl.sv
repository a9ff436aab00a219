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
endmodule
