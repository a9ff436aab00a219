module bfr_angle_decode (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [5:0]   in_index,
  input  logic [259:0] in_angles,
  input  logic [1:0]   in_slot,
  input  logic         in_last,
  input  logic         in_abort,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [5:0]   out_index,
  output logic [511:0] out_matrix,
  output logic [1:0]   out_slot,
  output logic         out_last,
  output logic         out_abort
);
endmodule
