module bfr_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  // the gate stays open during reset so that synchronous resets see edges
  logic gate_enable;

  assign gate_enable = enable | ~rst_n;

  ICGx2_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (gate_enable),
    .SE  (test_en),
    .GCLK(gclk)
  );

endmodule
