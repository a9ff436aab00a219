# libraries at both corners, as the flow reads them
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {family issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${suffix}_nldm_${issue}.lib*]
    }
  }
  foreach macro {fakeram7_128x64 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

read_db $::env(BFR_ODB)
set ::clock_tree_built 1
source $::env(BFR_SDC)
source $::env(BFR_LAYER_RC)

# wires of the stage
set stage $::env(BFR_STAGE)
switch $stage {
  cts {
    # the clock-tree stage estimates its clock wires on M5, as its hook sets before the tree
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  route {
    set_routing_layers -signal M2-M7
    global_route
    estimate_parasitics -global_routing
  }
  final {
    read_spef $::env(BFR_SPEF)
  }
  default {
    error "stage_hold: unknown stage $stage"
  }
}

proc hold_slacks {corner} {
  with_output_to_variable report {
    report_checks -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 2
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
    error "stage_hold: no hold slack at the $corner corner"
  }
  return $slacks
}

# the flow's own timing, with the crosstalk aim of its floorplan hook
source $::env(TOOL_AIM_TCL)
set flow_fast [hold_slacks fast]
set flow_slow [hold_slacks slow]

# plain tables, as sign-off times
source $::env(TOOL_PLAIN_TCL)
set plain_fast [hold_slacks fast]
set plain_slow [hold_slacks slow]

set channel [open $::env(BFR_OUT) w]
puts $channel "endpoint\tflow_ff_ps\tflow_ss_ps\tplain_ff_ps\tplain_ss_ps"
dict for {endpoint slack} $plain_fast {
  set row [list $endpoint]
  foreach table [list $flow_fast $flow_slow $plain_fast $plain_slow] {
    lappend row [expr {[dict exists $table $endpoint] ? [dict get $table $endpoint] : "none"}]
  }
  puts $channel [join $row \t]
}
close $channel
puts "stage_hold: $stage, [dict size $plain_fast] endpoints into $::env(BFR_OUT)"
foreach {name table} [list "flow FF" $flow_fast "flow SS" $flow_slow "plain FF" $plain_fast "plain SS" $plain_slow] {
  puts [format "stage_hold: %s worst hold %.2f ps" $name [tcl::mathfunc::min {*}[dict values $table]]]
}
