module bfr_gate_probe (
  input logic clk,
  input logic rst_n,
  input logic gate_enable,
  input logic gclk
);

  int unknown_cycles;
  int closed_cycles;

  initial begin
    unknown_cycles = 0;
    closed_cycles = 0;
    bfr_four_state_tb.gates_seen++;
  end

  always @(negedge clk) begin
    if (bfr_four_state_tb.checking && $isunknown({gate_enable, gclk})) begin
      if (unknown_cycles == 0) begin
        $display("four_state: clock gate %m enable %b after reset at %0t", gate_enable, $time);
        bfr_four_state_tb.unknown_gates++;
      end
      unknown_cycles++;
    end

    // a gate must pass edges while its domain is in reset
    if (rst_n === 1'b0 && gate_enable !== 1'b1) begin
      if (closed_cycles == 0) begin
        $display("four_state: clock gate %m enable %b in reset at %0t", gate_enable, $time);
        bfr_four_state_tb.closed_gates++;
      end
      closed_cycles++;
    end
  end

endmodule
