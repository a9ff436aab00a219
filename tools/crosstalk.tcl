# setup and hold of the routed design in one mode at one corner, with and without the timing of switching neighbours
source [file join [file dirname [info script]] .. analysis load.tcl]

# the database keeps the flow's aim, so the plain tables come with it off
set_signoff_aim -off
set_signoff_parts -reset

# every register, gate and macro clock pin must see a clock, or its paths would go untimed
set mode [expr {[info exists ::env(BFR_MODE)] ? $::env(BFR_MODE) : "func"}]
set clock_pins_out [file rootname $::env(BFR_OUT)]_unclocked.tsv
source [file join [file dirname [info script]] .. analysis clock_pins.tcl]
if {$unclocked_pins > 0} {
  error "crosstalk: FAIL, $unclocked_pins register, gate or SRAM macro clock pins have no clock in mode $mode at $corner\
 (listed in $clock_pins_out, first [lindex $unclocked 0 1])"
}

proc endpoint_slacks {delay count {limit {}}} {
  set slacks [dict create]
  set options [expr {$limit eq "" ? {} : [list -slack_max $limit]}]
  foreach end [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint {*}$options] {
    set pin [[$end path] pin]
    set slack [expr {[$end slack] * 1e12}]
    set name [get_full_name $pin]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return [lrange [lsort -real -stride 2 -index 1 $slacks] 0 [expr {2 * min($count, [dict size $slacks]) - 1}]]
}

proc pin_slack {name delay} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return [get_property $pin [dict get {max slack_max min slack_min} $delay]]
}

set summary_table [open $::env(BFR_OUT) w]
puts $summary_table "mode\tcorner\tanalysis\tcheck\tworst_ps\tworst_500_mean_ps\tworst_500_least_ps\tfailing_endpoints\tchange_worst_ps\tchange_500_mean_ps\tchange_500_largest_ps\tworst_endpoint\tunclocked_clock_pins"

# plain tables, as sign-off times; its worst 500 endpoints are followed through the other analyses
set reference [dict create]
foreach delay {max min} {
  dict set reference $delay [endpoint_slacks $delay 500]
}

proc summary {analysis} {
  foreach delay {max min} {
    set check [dict get {max setup min hold} $delay]
    set worst [endpoint_slacks $delay 500]
    set values [dict values $worst]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set changes {}
    dict for {name slack} [dict get $::reference $delay] {
      lappend changes [expr {[pin_slack $name $delay] - $slack}]
    }
    set first [lindex [dict values [dict get $::reference $delay]] 0]
    set failing [dict size [endpoint_slacks $delay 1000000 0]]
    set change_mean [expr {[tcl::mathop::+ {*}$changes] / [llength $changes]}]
    set change_largest [tcl::mathfunc::min {*}$changes]
    puts $::summary_table [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%d\t%.1f\t%.1f\t%.1f\t%s\t%d" $::mode $::corner $analysis $check \
      [lindex $values 0] $mean [lindex $values end] $failing [expr {[lindex $values 0] - $first}] $change_mean $change_largest \
      [lindex [dict keys $worst] 0] $::unclocked_pins]
    puts [format "crosstalk: %-5s %-14s %-5s worst %6.1f ps, worst 500 mean %6.1f ps, %3d failing, reference 500 change: mean %6.1f, largest %6.1f ps" \
      $::mode $analysis $check [lindex $values 0] $mean $failing $change_mean $change_largest]
  }
}

summary tables

# The aim's own factors are held at one, so that the only term added is that of switching neighbours.
set_signoff_parts -layout 0 -tight_blocks 0 -solid_blocks 0 -timecheck_fences 0 -fitted_terms 0 -crosstalk_terms 0
set_signoff_aim -share 1 -early 1 -coupling 1 -stacks 0 -ports 0 -pins 0
summary corrections_at_one

# the flow's own aim, as the floorplan hook sets it
source [file join [file dirname [info script]] hooks floorplan.tcl]
summary neighbours

# endpoints that fail once neighbours are timed, with their slack on plain tables
set failing [open [file rootname $::env(BFR_OUT)]_failing.tsv w]
puts $failing "check\tendpoint\tslack_ps\ttables_slack_ps"
foreach delay {max min} {
  set plain [dict get $reference $delay]
  dict for {name slack} [endpoint_slacks $delay 1000000 0] {
    set before [expr {[dict exists $plain $name] ? [format %.1f [dict get $plain $name]] : ""}]
    puts $failing [format "%s\t%s\t%.1f\t%s" [dict get {max setup min hold} $delay] $name $slack $before]
  }
}
close $failing

# the known risks again, with neighbours timed
set risks_out [file rootname $::env(BFR_OUT)]_risks.tsv
source [file join [file dirname [info script]] .. analysis risks.tcl]

report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1 -fields {slew cap}
report_checks -path_delay min -format full_clock_expanded -digits 1
close $summary_table
