package bfr_bank_pins;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BANKS = 4;

  int probes_attached = 0;
  int probe_bank [$];
  bit enabled [BANKS];
  bit written [BANKS];

  function automatic void attach(int bank);
    probes_attached++;
    probe_bank.push_back(bank);
  endfunction

  // an unknown chip enable counts as enabled
  function automatic void sample(int bank, logic chip_enable, logic write_enable);
    if (bank >= 0 && bank < BANKS) begin
      enabled[bank] = (chip_enable !== 1'b0);
      written[bank] = (write_enable === 1'b1);
    end
  endfunction

  function automatic void clear();
    for (int bank = 0; bank < BANKS; bank++) begin
      enabled[bank] = 0;
      written[bank] = 0;
    end
  endfunction

endpackage
