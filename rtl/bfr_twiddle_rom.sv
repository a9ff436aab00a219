module bfr_twiddle_rom (
  input  logic               clk,
  input  logic [9:0]         exponent,
  output logic signed [15:0] real_part,
  output logic signed [15:0] imag_part
);
endmodule
