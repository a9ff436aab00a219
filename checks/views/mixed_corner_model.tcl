# Bad input of the timing-model check: the FF model written in one session in which the SS and FF
# libraries are both loaded, each as a corner of its own, as a flow that writes every corner's view
# from one session would. Apart from the corners, the session is the model writer's
# (flow/views/timing_model.tcl). The check must miss the model that it writes.
set platform $::env(PLATFORM_DIR)
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro {fakeram7_128x64 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $::env(BFR_ODB)
source $::env(TOOL_PLAIN_TCL)
source $::env(TOOL_VIEWS_TCL)
read_spef $::env(BFR_SPEF)
set ::clock_tree_built 1
source $::env(BFR_SDC)

# the registers' clock arrivals as the model writer takes them, here over both corners
set out $::env(BFR_OUT)
set table [open $out.insertion.tsv w]
puts $table "clock\tport\tregisters\tearly_ps\tlate_ps\tmean_ps"
foreach {clock port} {core_clk core_clk reg_clk core_clk mac_clk mac_clk} {
  set early 0.0
  set late 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    incr count
  }
  puts $table [format "%s\t%s\t%d\t%.3f\t%.3f\t%.3f" $clock $port $count [expr {$early / $count}] \
    [expr {$late / $count}] [mean_clock_arrival $clock FF]]
}
close $table

write_timing_model -corner FF -library_name bfr_top_FF -cell_name bfr_top $out.raw.lib
