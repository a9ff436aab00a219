set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] { read_liberty $library }
}
foreach macro {fakeram7_128x64 fakeram_256x64} { read_liberty $platform/lib/NLDM/$macro.lib }
read_db $::env(BFR_ODB)
set ::clock_tree_built 1
source $::env(BFR_SDC)
source $::env(BFR_LAYER_RC)
set block [ord::get_db_block]
set corner [sta::cmd_corner]
set layers {M1 M2 M3 M4 M5 M6 M7}
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  lappend nets $net
}
# length of each net's global route on each layer: the estimate with unit capacitance on that layer alone
set table [dict create]
foreach layer $layers {
  foreach other $layers {
    set_layer_rc -layer $other -resistance 1e-6 -capacitance [expr {$other eq $layer ? 1.0 : 1e-9}]
  }
  estimate_parasitics -global_routing
  foreach net $nets {
    dict lappend table [$net getName] [format %.3f [expr {[[sta::db_net_to_sta $net] wire_capacitance $corner max] * 1e15}]]
  }
}
set channel [open $::env(BFR_OUT) w]
puts $channel "net\t[join $layers \t]"
dict for {name values} $table { puts $channel "$name\t[join $values \t]" }
close $channel
