# wire load by fanout, fitted to the placed design, on every signal net of an unplaced netlist
set table [dict create]
set channel [open $::env(BFR_WIRE_LOAD) r]
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || $line eq "fanout\twire_ff"} {
    continue
  }
  lassign [split $line \t] key value
  if {![string is double -strict $value]} {
    error "wire_load: unread line in $::env(BFR_WIRE_LOAD): $line"
  }
  dict set table $key $value
}
close $channel
foreach key {sink base per_um} {
  if {![dict exists $table $key]} {
    error "wire_load: no $key in $::env(BFR_WIRE_LOAD)"
  }
}

set loaded 0
set total 0.0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set sinks 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk GCLK}} {
      set clock 1
    }
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr sinks
    }
  }
  if {$clock || $sinks == 0} {
    continue
  }
  if {[string is integer $sinks] && [dict exists $table $sinks]} {
    set wire [dict get $table $sinks]
  } else {
    set wire [expr {[dict get $table base] + [dict get $table sink] * $sinks}]
  }
  set_load $wire [get_nets [$net getName]]
  incr loaded
  set total [expr {$total + $wire}]
}
puts [format "wire_load: %d nets loaded by fanout, %.0f fF in all" $loaded $total]
if {$loaded == 0} {
  error "wire_load: no net loaded"
}
