# clock of a register's clock pin, traced back through the tree's buffers and inverters: the port, a
# named clock gate (entries name=gate of BFR_SPARE_REGISTER_CLOCKS), or "gated" behind any other gate
proc clock_source {iterm} {
  set gates {}
  foreach entry $::env(BFR_SPARE_REGISTER_CLOCKS) {
    lassign [split $entry =] clock gate
    if {$gate ne ""} {
      dict set gates $gate $clock
    }
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[dict exists $gates [$inst getName]]} {
      return [dict get $gates [$inst getName]]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return gated
    }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
        break
      }
    }
  }
  return none
}

# clock names of BFR_SPARE_REGISTER_CLOCKS
proc register_clocks {} {
  lmap entry $::env(BFR_SPARE_REGISTER_CLOCKS) { lindex [split $entry =] 0 }
}
