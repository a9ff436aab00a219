set bfr_core_period 781.25
source [file join [file dirname [info script]] shift_timing.sdc]
