read_db $::env(BFR_ODB)
set out $::env(BFR_OUT)

write_def $out/placed.def
write_verilog -remove_cells {TAPCELL*} $out/placed.v

# the scan outputs are compared apart from the function
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $out/placed_eq.v
