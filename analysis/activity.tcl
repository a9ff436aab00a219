# workload activity of the RTL bench, taken over by the registers of the routed netlist
set table [open $::env(BFR_ACTIVITY)]
gets $table header
if {![regexp {^# duration_ps ([0-9.]+)} $header -> duration]} {
  error "activity: $::env(BFR_ACTIVITY) has no duration line"
}
set bits [dict create]
while {[gets $table line] >= 0} {
  lassign [split $line \t] name toggles high
  dict set bits $name [list $toggles $high]
}
close $table
set period [get_property [get_clocks core_clk] period]
set cycles [expr {$duration / $period}]

# the workload must have run core_clk at the constraints' period, or its activity is another grade's
if {![dict exists $bits core_clk]} {
  error "activity: $::env(BFR_ACTIVITY) has no core_clk row"
}
set workload_period [expr {2.0 * $duration / [lindex [dict get $bits core_clk] 0]}]
if {abs($workload_period - $period) > 0.01 * $period} {
  error [format "activity: the workload ran core_clk at %.2f ps, the constraints give %.2f ps" $workload_period $period]
}
puts $::activity_out [format "workload_core_period_ps\t%.2f" $workload_period]
puts $::activity_out [format "constraint_core_period_ps\t%.2f" $period]

proc annotate {pin toggles high invert} {
  set duty [expr {double($high) / $::duration}]
  if {$invert} {
    set duty [expr {1.0 - $duty}]
  }
  set_power_activity -pins $pin -activity [expr {$toggles / $::cycles}] -clock core_clk -duty $duty
}

# RTL registers keep their names through synthesis and layout, so each flip-flop, clock gate
# and macro output takes its bit's counts; the logic between them is propagated by the timer.
set counts [dict create register 0 register_found 0 gate 0 gate_found 0 macro_pin 0 macro_pin_found 0 input 0 input_found 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![string match rd_out* $pin_name]} {
        continue
      }
      dict incr counts macro_pin
      if {[dict exists $bits $name.$pin_name]} {
        dict incr counts macro_pin_found
        annotate [[sta::find_instance $name] find_pin $pin_name] {*}[dict get $bits $name.$pin_name] 0
      }
    }
  } elseif {[string match ICG* $master_name]} {
    dict incr counts gate
    if {[dict exists $bits $name.GCLK]} {
      dict incr counts gate_found
      annotate [[sta::find_instance $name] find_pin GCLK] {*}[dict get $bits $name.GCLK] 0
    }
  } elseif {[$master isSequential]} {
    dict incr counts register
    set bit [lindex [split $name \$] 0]
    if {[dict exists $bits $bit]} {
      dict incr counts register_found
      set sta_inst [sta::find_instance $name]
      foreach {output invert} {QN 1 Q 0} {
        set pin [$sta_inst find_pin $output]
        if {$pin ne "NULL" && $pin ne ""} {
          annotate $pin {*}[dict get $bits $bit] $invert
        }
      }
    }
  }
}
foreach port [get_ports -quiet *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ne "input" || $name in {core_clk mac_clk}} {
    continue
  }
  dict incr counts input
  if {[dict exists $bits $name]} {
    dict incr counts input_found
    lassign [dict get $bits $name] toggles high
    set_power_activity -input_ports $port -activity [expr {$toggles / $cycles}] -clock core_clk \
      -duty [expr {double($high) / $duration}]
  }
}
dict for {kind count} $counts {
  puts $::activity_out "annotated_$kind\t$count"
}
puts $::activity_out "workload_us\t[format %.3f [expr {$duration / 1e6}]]"

# an activity file that misses registers would report a quiet design, so it stops the run
foreach kind {register gate macro_pin input} {
  set found [dict get $counts ${kind}_found]
  set all [dict get $counts $kind]
  puts [format "activity: %s %d of %d annotated" $kind $found $all]
  if {$found < 0.98 * $all} {
    error "activity: only $found of $all ${kind}s found in $::env(BFR_ACTIVITY)"
  }
}
