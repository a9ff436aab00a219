# fanout, half-perimeter and estimated wire capacitance of every signal net of a placed database
source [file join [file dirname [info script]] .. stage_design.tcl]
if {!$placed} {
  error "placed_nets: $::env(BFR_ODB) is not placed"
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set channel [open $::env(BFR_NETS_OUT) w]
puts $channel "net\tfanout\thpwl_um\twire_ff"
set written 0
set skipped 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set drivers 0
  set sinks 0
  set xs {}
  set ys {}
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk GCLK}} {
      set clock 1
    }
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr sinks
    } else {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr sinks
    }
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$clock || $drivers != 1 || $sinks == 0} {
    incr skipped
    continue
  }
  set name [$net getName]
  with_output_to_variable text {
    report_net -digits 4 $name
  }
  if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $text -> wire]} {
    error "placed_nets: no wire capacitance for $name"
  }
  set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}]
  puts $channel "$name\t$sinks\t[format %.3f $hpwl]\t$wire"
  incr written
}
close $channel
puts "placed_nets: $written nets written, $skipped of clocks or without one driver and a sink"
if {$written == 0} {
  error "placed_nets: no net written"
}
