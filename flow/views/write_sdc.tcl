source [file join [file dirname [info script]] libraries.tcl]
read_verilog $::env(BFR_NETLIST)
link_design bfr_top
read_spef $::env(BFR_SPEF)

set ::clock_tree_built 1
source $::env(BFR_SDC)
write_sdc -digits 4 $::env(BFR_OUT)
