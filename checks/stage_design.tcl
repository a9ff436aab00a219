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

# wires: extracted, global routes, placement, or by fanout before placement
set wires none
if {[info exists ::env(BFR_SPEF)] && $::env(BFR_SPEF) ne ""} {
  read_spef $::env(BFR_SPEF)
  set wires extracted
} elseif {[info exists ::env(BFR_GLOBAL_ROUTE)] && $::env(BFR_GLOBAL_ROUTE) eq "1"} {
  set_routing_layers -signal M2-M7
  global_route
  estimate_parasitics -global_routing
  set wires "global routes"
} elseif {$placed} {
  estimate_parasitics -placement
  set wires placement
} elseif {[info exists ::env(BFR_WIRE_LOAD)] && $::env(BFR_WIRE_LOAD) ne ""} {
  source [file join [file dirname [info script]] wire_load apply.tcl]
  set wires "fanout"
}
puts "stage_design: placed $placed, wires from $wires"
