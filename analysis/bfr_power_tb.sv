`timescale 1ns/1ps
module bfr_power_tb;

  bfr_tb bench ();

  // toggle counts of the whole workload run, from power-up to the bench's own end
  string saif_file = "activity.saif";

  initial begin
    void'($value$plusargs("saif=%s", saif_file));
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
  end

endmodule
