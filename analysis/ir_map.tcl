# static IR drop of the routed design at TT with the workload's activity, as a map
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram7_128x64 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
source [file join [file dirname [info script]] design.tcl]
set ::clock_tree_built 1
source $::env(BFR_SDC)
# a placed design, before the outline is fixed, is judged on placement wires
if {$::env(BFR_SPEF) ne ""} {
  read_spef $::env(BFR_SPEF)
} else {
  source $::env(BFR_LAYER_RC)
  estimate_parasitics -placement
}

set activity_out [open $::env(BFR_OUT_DIR)/ir_activity.tsv w]
source [file join [file dirname [info script]] activity.tcl]
close $activity_out

# the platform's layer and via resistance, as the flow's own drop analysis reads it; the platform
# gives M8 and M9 none, so these two take the extraction rules' values
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# each SRAM draws the specification's current for the drop analysis
foreach inst [$block getInsts] {
  set power [dict get {fakeram7_128x64 2.5e-3 fakeram_256x64 4.0e-3 other 0} \
    [expr {[[$inst getMaster] getName] in {fakeram7_128x64 fakeram_256x64} ? [[$inst getMaster] getName] : "other"}]]
  if {$power > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $power
  }
}

# worst and mean drop from the voltage of every pin on the net
set out [open $::env(BFR_OUT) w]
puts $out "net\tsupply_v\tworst_drop_mv\tworst_drop_pct\tmean_drop_mv\tpins"
# nominal supply of the TT libraries
set supply 0.70
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $::env(BFR_OUT_DIR)/ir_$net.csv
  set voltages [open $::env(BFR_OUT_DIR)/ir_$net.csv]
  gets $voltages header
  set worst 0.0
  set sum 0.0
  set pins 0
  while {[gets $voltages line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
    set sum [expr {$sum + $drop}]
    incr pins
  }
  close $voltages
  if {$pins == 0} {
    error "ir_map: no pin voltage for $net"
  }
  puts $out [format "%s\t%.3f\t%.2f\t%.2f\t%.2f\t%d" $net $supply [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] [expr {$sum / $pins * 1e3}] $pins]
}
close $out

set map_options {-display_option {{Heat Maps/IR Drop} true} -display_option {{Instances/*} false}
  -display_option {{Nets/*} false} -display_option {{Misc/Scale bar} true}}
gui::set_heatmap IRDrop Net VDD
gui::set_heatmap IRDrop GridX 2
gui::set_heatmap IRDrop GridY 2
save_image -width 200 {*}$map_options $::env(BFR_OUT_DIR)/ir_warmup.png
save_image -width 800 {*}$map_options $::env(BFR_IMAGE)
