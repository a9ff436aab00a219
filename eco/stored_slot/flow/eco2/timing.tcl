# timing of the whole ECO design at both corners of the flow, on extracted wires
# The flow's constraints leave scan_en and test_mode free, so functional and shift paths are both timed.
set out $::env(BFR_OUT)
set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${suffix}_nldm_2*.lib*] {
      read_liberty -corner $corner $library
    }
  }
  foreach macro {fakeram7_128x64 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $::env(BFR_ODB)
source $::env(BFR_LAYER_RC)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(BFR_SDC)
source $::env(TOOL_PLAIN_TCL)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco2_timing.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco2_timing.spef
}
puts [format "eco2: setup %.2f ps at slow, hold %.2f ps at slow and %.2f ps at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]

# paths through the new cells
set new_pins {}
foreach line [lrange [split [string trim [read [open $out/spares_used.tsv]]] \n] 1 end] {
  set cell [lindex [split $line \t] 0]
  foreach pin [get_pins -of_objects [get_cells $cell]] {
    if {[get_property $pin direction] eq "output"} {
      lappend new_pins $pin
    }
  }
}
report_checks -path_delay max -corner slow -through $new_pins -group_path_count 10 -format end -digits 2
report_checks -path_delay min -corner fast -through $new_pins -group_path_count 10 -format end -digits 2
report_checks -path_delay min -corner slow -through $new_pins -group_path_count 10 -format end -digits 2
report_checks -path_delay max -corner slow -through $new_pins -digits 2 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -through $new_pins -digits 2 -fields {slew cap fanout}

# slew, load and fanout limits of the whole design at both corners
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
puts "eco2: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations"
