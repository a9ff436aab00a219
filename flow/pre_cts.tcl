# Each SRAM clock pin stays behind its own gate. The tree builder would clock the gates with the
# registers, late for the macros' hold, so the gates are taken off the tree here and hung on a trunk
# net after it (post_cts.tcl). The macro pins themselves are never moved.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set ::macro_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [net_driver [[$inst findITerm clk] getNet]]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "pre_cts: the clock pin of [$inst getName] is not behind its gate"
  }
  set gate [$driver getInst]
  set clock_pin [$gate findITerm CLK]
  lappend ::macro_gates [list [$gate getName] [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
puts "pre_cts: [llength $::macro_gates] SRAM clock gates taken off the tree"

# The platform's clock wire estimate is that of the thin layers, and the tree is routed on M5 and up.
set_wire_rc -clock -layer M5
