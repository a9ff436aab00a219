read_db $::env(BFR_ODB)

define_process_corner -ext_model_index $::env(BFR_MODEL) rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BFR_SPEF)
