set bfr_core_period 781.25
source [file join [file dirname [info script]] bfr_flow.sdc]
