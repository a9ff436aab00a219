# test_mode and scan_en stay free, so that shift paths through the open clock gates are timed and repaired
set bfr_mode flow
source [file join [file dirname [info script]] bfr_common.sdc]
