source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(BFR_ODB)
# the layout times crosstalk, and these figures are on plain tables as sign-off reads them
source $::env(TOOL_PLAIN_TCL)
source $::env(TOOL_VIEWS_TCL)
read_spef $::env(BFR_SPEF)
set ::clock_tree_built 1
source $::env(BFR_SDC)

# Port delays count from the mean clock arrival at the registers, so that mean, early and late,
# is the insertion that the model states for each clock port.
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
    [expr {$late / $count}] [mean_clock_arrival $clock]]
}
close $table

write_timing_model -library_name bfr_top_$::env(BFR_CORNER) -cell_name bfr_top $out.raw.lib
