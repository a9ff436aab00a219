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
# the layout times crosstalk, and these figures are on plain tables as sign-off reads them
source $::env(TOOL_PLAIN_TCL)
set ::clock_tree_built 1
source $::env(BFR_SDC)

if {[info exists ::env(BFR_SPEF)]} {
  read_spef $::env(BFR_SPEF)
  set source "extracted from $::env(BFR_SPEF)"
} else {
  source $::env(BFR_LAYER_RC)
  if {[info exists ::env(BFR_FORECAST)]} {
    source $::env(TOOL_FORECAST_TCL)
  }
  estimate_parasitics -global_routing
  set source "estimated from global routes with $::env(BFR_LAYER_RC)"
}

report_worst_slack -max -digits 2
report_tns -max -digits 2

# nets
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set corner [sta::cmd_corner]
set channel [open $::env(BFR_NETS_OUT) w]
puts $channel "net\trouted_um\twire_ff"
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
  set sta_net [sta::db_net_to_sta $net]
  set capacitance [expr {[$sta_net wire_capacitance $corner max] * 1e15}]
  puts $channel "[$net getName]\t[format %.3f $length]\t[format %.4f $capacitance]"
  incr count
}
close $channel

# every endpoint, in the format of the stage slack tables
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
  error "parasitics: no endpoint slack in the report"
}
set channel [open $::env(BFR_SLACK_OUT) w]
puts $channel "endpoint\tslack_ps"
dict for {endpoint slack} $slacks {
  puts $channel "$endpoint\t$slack"
}
close $channel
puts "parasitics: $count nets and [dict size $slacks] endpoints, $source"
