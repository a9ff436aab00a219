module bfr_fb_ingress (
  input  logic        mac_clk,
  input  logic        mac_rst_n,
  input  logic        core_clk,

  input  logic [63:0] fb_axis_tdata,
  input  logic [7:0]  fb_axis_tkeep,
  input  logic        fb_axis_tlast,
  input  logic        fb_axis_tvalid,
  output logic        fb_axis_tready,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic [7:0]  beat_keep,
  output logic        beat_last,
  output logic        in_report,
  output logic        fifo_resetting
);
endmodule
