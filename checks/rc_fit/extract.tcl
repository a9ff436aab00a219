set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(BFR_OUT)

read_db $::env(BFR_ROUTED_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/routed.spef

# the fit reads the wires from DEF, because the database API gives no per-layer length
write_def $out/routed.def
puts "extract: [llength [[ord::get_db_block] getNets]] nets into $out"
