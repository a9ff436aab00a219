module bfr_bank_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  timeunit 1ns;
  timeprecision 1ps;

  int bank = -1;

  // the bank number is taken from the instance path, because it must also be
  // found in netlists, where the macro instance name is flattened
  initial begin
    string path;
    path = $sformatf("%m");
    for (int index = 0; index + 7 < path.len(); index++) begin
      if (path.substr(index, index + 6) == "g_bank[") begin
        bank = int'(path.getc(index + 7)) - int'("0");
        break;
      end
    end
    bfr_bank_pins::attach(bank);
  end

  always @(posedge clk) begin
    bfr_bank_pins::sample(bank, ce_in, we_in);
  end

endmodule
