# worst setup slack of each endpoint of one stage's database, for the stage margins
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $library
  }
}
foreach macro {fakeram7_128x64 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(BFR_ODB)
if {[info exists ::env(BFR_CLOCK_TREE)] && $::env(BFR_CLOCK_TREE) eq "1"} {
  set ::clock_tree_built 1
}
source $::env(BFR_SDC)
if {[info exists ::env(BFR_LAYER_RC)] && $::env(BFR_LAYER_RC) ne ""} {
  source $::env(BFR_LAYER_RC)
} else {
  source $platform/setRC.tcl
}

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    set placed 1
    break
  }
}
if {[info exists ::env(BFR_SPEF)] && $::env(BFR_SPEF) ne ""} {
  read_spef $::env(BFR_SPEF)
} elseif {[info exists ::env(BFR_GLOBAL_ROUTE)] && $::env(BFR_GLOBAL_ROUTE) eq "1"} {
  set_routing_layers -signal M2-M7
  global_route
  estimate_parasitics -global_routing
} elseif {$placed} {
  estimate_parasitics -placement
}

report_worst_slack -max -digits 2
report_tns -max -digits 2
report_worst_slack -min -digits 2

with_output_to_variable report {
  report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end -digits 2
}
set slacks [dict create]
foreach line [split $report \n] {
  if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint slack]} {
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
      dict set slacks $endpoint $slack
    }
  }
}
set channel [open $::env(BFR_OUT) w]
puts $channel "endpoint\tslack_ps"
dict for {endpoint slack} $slacks {
  puts $channel "$endpoint\t$slack"
}
close $channel
puts "stage_slack: [dict size $slacks] endpoints, placed $placed, into $::env(BFR_OUT)"
