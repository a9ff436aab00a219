module bfr_twiddle_rom (
  input  logic               clk,
  input  logic [9:0]         exponent,
  output logic signed [15:0] real_part,
  output logic signed [15:0] imag_part
);

  // the quarter-wave table is odd about zero, so (cos j, -sin j) is the
  // table's (cos, sin) at angle -j
  logic [9:0] angle;

  assign angle = 10'd0 - exponent;

  bfr_sincos_rom u_table (
    .clk      (clk),
    .angle    (angle),
    .cos_value(real_part),
    .sin_value(imag_part)
  );

endmodule
