module bfr_unpack (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [63:0]  beat_data,
  input  logic [7:0]   beat_keep,
  input  logic         beat_last,
  input  logic         in_report,
  input  logic         fifo_resetting,

  input  logic         ct_free,
  input  logic         ct_report_done,

  output logic         tone_valid,
  input  logic         tone_ready,
  output logic [5:0]   tone_index,
  output logic [259:0] tone_angles,
  output logic [1:0]   tone_slot,
  output logic         tone_last,
  output logic         tone_abort,

  output logic         ev_report_ok,
  output logic         ev_report_dropped
);
endmodule
