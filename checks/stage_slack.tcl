# worst setup slack of every timed endpoint of one stage's database, for the stage margins
source [file join [file dirname [info script]] stage_design.tcl]

report_worst_slack -max -digits 2
report_tns -max -digits 2
report_worst_slack -min -digits 2

with_output_to_variable report {
  report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 2
}
set slacks [dict create]
foreach line [split $report \n] {
  if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint slack]} {
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
      dict set slacks $endpoint $slack
    }
  }
}
if {[dict size $slacks] == 0} {
  error "stage_slack: no endpoint slack in the report"
}
set channel [open $::env(BFR_OUT) w]
puts $channel "endpoint\tslack_ps"
dict for {endpoint slack} $slacks {
  puts $channel "$endpoint\t$slack"
}
close $channel
puts "stage_slack: [dict size $slacks] endpoints into $::env(BFR_OUT)"
