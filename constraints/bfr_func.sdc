set bfr_mode func

# functional mode: scan off and every clock gate under its functional enable
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan flip-flops take their functional data input
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] bfr_common.sdc]
