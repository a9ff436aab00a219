module bfr_transform #(
  parameter int BFLY_UNITS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fe_rst_n,
  input  logic         test_en,

  input  logic         ct_wr_valid,
  output logic         ct_wr_ready,
  input  logic [5:0]   ct_wr_index,
  input  logic [511:0] ct_wr_matrix,
  input  logic [1:0]   ct_wr_slot,
  input  logic         ct_wr_last,
  input  logic         ct_wr_abort,
  output logic         ct_free,
  output logic         ct_report_done,

  input  logic         auto_replay,
  input  logic [23:0]  window_start,
  input  logic         replay_cmd_valid,
  input  logic [1:0]   replay_cmd_slot,
  output logic         replay_queue_full,
  output logic [3:0]   slot_valid,
  output logic         busy,
  output logic         ev_replay_done,
  output logic         ev_replay_refused,

  output logic [63:0]  pc_axis_tdata,
  output logic [15:0]  pc_axis_tuser,
  output logic         pc_axis_tlast,
  output logic         pc_axis_tvalid,
  input  logic         pc_axis_tready
);
endmodule
