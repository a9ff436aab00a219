# last repair on the routed database, timed on extracted wires at both corners
set_propagated_clock [all_clocks]

proc extract_corners {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc worst_slacks {} {
  list [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]
}

define_process_corner -ext_model_index 0 X
extract_corners 5_2_eco_before

# leakage recovery on extracted wires, for a level that asks for it
if {[info exists ::env(BFR_ROUTED_RECOVERY_MARGIN)] && $::env(BFR_ROUTED_RECOVERY_MARGIN) ne ""} {
  source [file join [file dirname [info script]] recovery.tcl]
  # every endpoint under 200 ps also loses at most BFR_ROUTED_RECOVERY_LOSS, so the stage stays
  # within its margin from global route
  recover_leakage eco $::env(BFR_ROUTED_RECOVERY_MARGIN) $::env(BFR_ROUTED_RECOVERY_LOSS) 200
}
lassign [worst_slacks] setup hold_slow hold_fast
puts [format "eco: before, setup %.2f ps at slow, hold %.2f ps at slow and %.2f ps at fast" $setup $hold_slow $hold_fast]
report_tns -digits 2

if {$setup >= 0 && $hold_slow >= 0 && $hold_fast >= 0} {
  puts "eco: nothing to repair"
  return
}

# pins of every signal net, to find the nets that the repair touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set before [net_pins]
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin 0
detailed_placement

# the router keeps the wires of nets whose pins stayed where they were
set touched 0
set after [net_pins]
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco: $touched nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1

extract_corners 5_2_eco_after
lassign [worst_slacks] setup hold_slow hold_fast
puts [format "eco: after, setup %.2f ps at slow, hold %.2f ps at slow and %.2f ps at fast" $setup $hold_slow $hold_fast]
