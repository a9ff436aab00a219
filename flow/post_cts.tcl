# Port delays read before the tree count from the ideal clock edge, and a later delay with a reference
# pin stands beside them instead of replacing them, so they are removed before the constraints are read again.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}

set ::clock_tree_built 1
source $::env(BFR_SDC_FILE)

repair_timing_helper
detailed_placement
