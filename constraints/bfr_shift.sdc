set bfr_mode shift

# shift mode: every clock gate held open through its test enable
set_case_analysis 1 [get_ports test_mode]
# shift mode: scan flip-flops take their scan input
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] bfr_common.sdc]
