# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers that read them, so their clock pins are taken off before the tree and put back after.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "pre_cts: [llength $::sram_clocks] SRAM clock pins taken off the tree"

# The platform's clock wire estimate is that of the thin layers, and the tree is routed on M5 and up.
set_wire_rc -clock -layer M5
