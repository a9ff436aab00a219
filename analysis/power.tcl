# power of the routed design at one corner, from the workload's register activity or with none
source [file join [file dirname [info script]] load.tcl]
set out [open $::env(BFR_OUT) w]
puts $out "figure\tvalue"

if {[info exists ::env(BFR_ACTIVITY)] && $::env(BFR_ACTIVITY) ne ""} {
  set activity_out $out
  source [file join [file dirname [info script]] activity.tcl]
} else {
  set_power_activity -global -activity 0 -duty 0.5
  set_power_activity -input -activity 0 -duty 0.5
}

# totals by group
with_output_to_variable report { report_power -digits 4 }
puts $report
foreach line [split $report \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    set group [string tolower $group]
    foreach kind {internal switching leakage total} {
      puts $out [format "%s_%s_mw\t%.4f" $group $kind [expr {[set $kind] * 1e3}]]
    }
  }
}

# leakage and instances by threshold voltage
set scene [sta::cmd_scene]
set leakage [dict create LVT 0.0 RVT 0.0 SLVT 0.0 physical 0.0 macro 0.0]
set instances [dict create LVT 0 RVT 0 SLVT 0 physical 0 macro 0]
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  switch -glob $cell {
    FILLER* - DECAP* - TAPCELL* { set vt physical }
    *_ASAP7_75t_SL { set vt SLVT }
    *_ASAP7_75t_L { set vt LVT }
    *_ASAP7_75t_R { set vt RVT }
    fakeram* { set vt macro }
    default { error "power: no threshold voltage for $cell" }
  }
  dict incr instances $vt
  dict set leakage $vt [expr {[dict get $leakage $vt] + [lindex [sta::instance_power $inst $scene] 2]}]
}
foreach vt {LVT RVT SLVT physical macro} {
  puts $out [format "leakage_%s_mw\t%.4f" $vt [expr {[dict get $leakage $vt] * 1e3}]]
  puts $out "instances_$vt\t[dict get $instances $vt]"
}
close $out
puts "power: $corner into $::env(BFR_OUT)"
