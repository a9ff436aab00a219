proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# earliest arrival over the corners, so at the fast one, and latest, so at the slow one
proc clock_arrival {pin {edge min}} {
  set arrival [get_property $pin arrival_${edge}_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "post_cts: [get_full_name $pin] has no clock arrival"
  }
  return $arrival
}

proc earliest_arrival {pins {edge min}} {
  tcl::mathfunc::min {*}[lmap pin $pins { clock_arrival $pin $edge }]
}

proc net_arrival {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return [clock_arrival [get_ports [[lindex [$net getBTerms] 0] getName]]]
  }
  return [clock_arrival [sta_pin $driver]]
}

proc net_location {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return [[$driver getInst] getLocation]
}

# trunk nets: the register tree ahead of every gate, from the root down through its buffers
proc trunk_nets {root} {
  set parents [dict create $root NULL]
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
          && ![string match macro_clock_buffer_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
          dict set parents $output $net
        }
      }
    }
  }
  return $parents
}

# clock pins of the registers whose outputs reach a macro's inputs
proc input_register_clocks {macro} {
  set inputs {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend inputs [sta_pin $iterm]
    }
  }
  set clocks {}
  foreach cell [get_cells -quiet [get_fanin -to $inputs -flat -only_cells -startpoints_only]] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin]} {
      lappend clocks $clock_pin
    }
  }
  return $clocks
}

set block [ord::get_db_block]
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# The macro clock is scheduled early. Each gate hangs by a drive buffer of its own on the trunk net
# that passes nearest its macro among those early enough to leave the macro pin BFR_MACRO_CLOCK_LEAD ps
# ahead of the earliest input register at the fast corner. The buffer sits at the net's nearest pin
# and the gate beside the macro pin, which is never moved. The delay from the trunk to the pin is
# first taken as 30 ps and then measured, and a gate that lands short of its lead is hung again.
set lead $::env(BFR_MACRO_CLOCK_LEAD)
set trunk [trunk_nets [$block findNet [lindex $::macro_gates 0 2]]]
set buffer_master [[ord::get_db] findMaster $::env(BFR_MACRO_CLOCK_BUFFER)]
set base 30.0
set slope 0.4

proc nearest_pin {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $pin_x $pin_y]
    }
  }
  return $best
}

# the trunk net whose arrival and nearest pin give the latest predicted macro pin arrival within the
# target, by a delay of base plus slope times the Manhattan distance to the gate
# Where no net reaches the target, the earliest predicted one is taken.
proc hang_gate {trunk buffer x y target base slope} {
  set best NULL
  set earliest NULL
  dict for {net parent} $trunk {
    lassign [nearest_pin $net $x $y] distance tap_x tap_y
    set predicted [expr {[net_arrival $net] + $base + $slope * [ord::dbu_to_microns $distance]}]
    if {$earliest eq "NULL" || $predicted < $earliest_predicted} {
      set earliest $net
      set earliest_predicted $predicted
      set earliest_tap [list $tap_x $tap_y]
    }
    if {$predicted <= $target && ($best eq "NULL" || $predicted > $best_predicted)} {
      set best $net
      set best_predicted $predicted
      set best_tap [list $tap_x $tap_y]
    }
  }
  if {$best eq "NULL"} {
    set best $earliest
    set best_tap $earliest_tap
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $best
  $buffer setLocation {*}$best_tap
  $buffer setPlacementStatus PLACED
  return 1
}

set hung {}
set index 0
foreach entry $::macro_gates {
  lassign $entry gate_name macro_name root_name
  set gate [$block findInst $gate_name]
  set macro [$block findInst $macro_name]
  if {[net_driver [[$macro findITerm clk] getNet]] ne [$gate findITerm GCLK]} {
    error "post_cts: the clock pin of $macro_name is not behind its gate $gate_name"
  }
  if {![dict exists $trunk [$block findNet $root_name]]} {
    error "post_cts: $gate_name was taken off $root_name, which is not on the trunk"
  }
  set registers [input_register_clocks $macro]
  if {![llength $registers]} {
    error "post_cts: no input register of $macro_name"
  }

  set pin_box [[$macro findITerm clk] getBBox]
  set x [expr {[$pin_box xMin] - [ord::microns_to_dbu 3.0]}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$gate findITerm CLK] connect $net
  hang_gate $trunk $buffer $x $y [expr {[earliest_arrival $registers] - $lead}] $base $slope
  lappend hung [list $macro $buffer $registers $x $y]
  incr index
}
estimate_parasitics -placement

# the delay from trunk to pin, fitted to what was measured, picks the nets of the next round
proc fit_delay {hung} {
  set samples {}
  foreach entry $hung {
    lassign $entry macro buffer registers x y
    set net [[$buffer findITerm A] getNet]
    set distance [ord::dbu_to_microns [lindex [nearest_pin $net $x $y] 0]]
    lappend samples [list $distance [expr {[clock_arrival [sta_pin [$macro findITerm clk]]] - [net_arrival $net]}]]
  }
  set count [llength $samples]
  set sum_x 0.0; set sum_y 0.0; set sum_xx 0.0; set sum_xy 0.0
  foreach sample $samples {
    lassign $sample distance delay
    set sum_x [expr {$sum_x + $distance}]
    set sum_y [expr {$sum_y + $delay}]
    set sum_xx [expr {$sum_xx + $distance * $distance}]
    set sum_xy [expr {$sum_xy + $distance * $delay}]
  }
  set spread [expr {$count * $sum_xx - $sum_x * $sum_x}]
  if {$spread < 1e-6} {
    return [list [expr {$sum_y / $count}] 0.0]
  }
  set slope [expr {max(0.0, ($count * $sum_xy - $sum_x * $sum_y) / $spread)}]
  set base [expr {($sum_y - $slope * $sum_x) / $count}]
  set worst 0.0
  foreach sample $samples {
    lassign $sample distance delay
    set worst [expr {max($worst, $delay - $base - $slope * $distance)}]
  }
  return [list [expr {$base + $worst}] $slope]
}

for {set round 0} {$round < 4} {incr round} {
  lassign [fit_delay $hung] base slope
  puts [format "post_cts: round %d, trunk to pin %.1f ps plus %.3f ps/um" $round $base $slope]
  set moved 0
  foreach entry $hung {
    lassign $entry macro buffer registers x y
    set arrival [clock_arrival [sta_pin [$macro findITerm clk]]]
    set earliest [earliest_arrival $registers]
    set net [[$buffer findITerm A] getNet]
    puts [format "post_cts: round %d %s pin %.1f earliest register %.1f on %s at %.1f, %.1f um" $round [$macro getName] \
      $arrival $earliest [$net getName] [net_arrival $net] [ord::dbu_to_microns [lindex [nearest_pin $net $x $y] 0]]]
    if {$earliest - $arrival >= $lead} {
      continue
    }
    hang_gate $trunk $buffer $x $y [expr {$earliest - $lead}] $base $slope
    if {[[$buffer findITerm A] getNet] ne $net} {
      incr moved
    }
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}
# A buffer at the root drives the whole wire to a far gate, and the gate then switches on a slow
# edge. With the buffer part of the way along, the root net's own wire carries the first stretch;
# on a routed bfr-tri the top corner-turn bank's pin then timed up to 4 ps earlier. Each buffer takes
# the place along the line to its gate that gives its macro pin the earliest arrival.
proc place_along {entry fractions} {
  lassign $entry macro buffer registers x y tap_x tap_y
  set pin [sta_pin [$macro findITerm clk]]
  set best [list [clock_arrival $pin] {*}[$buffer getLocation]]
  foreach fraction $fractions {
    $buffer setLocation [expr {round($tap_x + $fraction * ($x - $tap_x))}] [expr {round($tap_y + $fraction * ($y - $tap_y))}]
    estimate_parasitics -placement
    set arrival [clock_arrival $pin]
    if {$arrival < [lindex $best 0]} {
      set best [list $arrival {*}[$buffer getLocation]]
    }
  }
  $buffer setLocation [lindex $best 1] [lindex $best 2]
  estimate_parasitics -placement
}

proc short_macros {hung} {
  set short {}
  foreach entry $hung {
    lassign $entry macro buffer registers
    if {[earliest_arrival $registers] - [clock_arrival [sta_pin [$macro findITerm clk]]] < $::env(BFR_MACRO_CLOCK_LEAD_MIN)} {
      lappend short [$macro getName]
    }
  }
  return $short
}

set placed {}
foreach entry $hung {
  lappend placed [list {*}$entry {*}[[lindex $entry 1] getLocation]]
}
foreach entry $placed {
  place_along $entry {0.2 0.35 0.5}
}

# Each buffer moved along its line loads the root net for the others, so while a macro is short of
# its lead every buffer goes through its line again, the far half included, up to three times.
for {set pass 1} {$pass < 4} {incr pass} {
  set short [short_macros $hung]
  if {![llength $short]} {
    break
  }
  puts "post_cts: short of the lead before pass $pass: $short"
  foreach entry $placed {
    place_along $entry {0.0 0.2 0.35 0.5 0.65 0.8}
  }
}

global_connect
detailed_placement
estimate_parasitics -placement

puts [format "post_cts: %-50s %9s %9s %9s %9s" macro pin_ff regs_ff lead_ff lead_ss]
foreach entry $hung {
  lassign $entry macro buffer registers
  set pin [sta_pin [$macro findITerm clk]]
  set earliest_fast [earliest_arrival $registers]
  set earliest_slow [earliest_arrival $registers max]
  set arrival_fast [clock_arrival $pin]
  set arrival_slow [clock_arrival $pin max]
  puts [format "post_cts: %-50s %9.1f %9.1f %9.1f %9.1f" [$macro getName] $arrival_fast $earliest_fast \
    [expr {$earliest_fast - $arrival_fast}] [expr {$earliest_slow - $arrival_slow}]]
  if {$earliest_fast - $arrival_fast < $::env(BFR_MACRO_CLOCK_LEAD_MIN)} {
    error "post_cts: [$macro getName] is short of its lead"
  }
}

# Port delays read before the tree count from the ideal clock edge, and a later delay with a reference
# pin stands beside them instead of replacing them, so they are removed before the constraints are read again.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}

set ::clock_tree_built 1
source $::env(BFR_SDC_FILE)

repair_timing_helper

source [file join [file dirname [info script]] recovery.tcl]
recover_leakage post_cts $::env(BFR_RECOVERY_MARGIN)
detailed_placement
