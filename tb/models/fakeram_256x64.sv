// the testbench's view of the pins is left out when a synthesis front end reads
// this model, because those front ends can't write package variables
`ifndef SYNTHESIS
package bfr_bank_pins;

  bit enabled [4];
  bit written [4];
  int attached [4];

  // an unknown chip enable counts as enabled
  function automatic void sample(int bank, logic chip_enable, logic write_enable);
    if (bank >= 0 && bank < 4) begin
      enabled[bank] = (chip_enable !== 1'b0);
      written[bank] = (write_enable === 1'b1);
    end
  endfunction

endpackage
`endif

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];

  // a write also reads the old word; without ce the output holds
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

`ifndef SYNTHESIS
  // pins seen by the testbench's profile bank check
  // the bank number comes from the instance path, which keeps g_bank[b] in flattened netlists too
  int bank = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int index = 0; index + 7 < path.len(); index++) begin
      if (path.substr(index, index + 6) == "g_bank[") begin
        bank = int'(path.getc(index + 7)) - int'("0");
        break;
      end
    end
    if (bank >= 0 && bank < 4) begin
      bfr_bank_pins::attached[bank]++;
    end
  end

  always @(posedge clk) begin
    bfr_bank_pins::sample(bank, ce_in, we_in);
  end
`endif

endmodule
