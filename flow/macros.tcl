source [file join [file dirname [info script]] macro_banks.tcl]

set column_1 [place_corner_turn [expr {$core_x + 0.2 * $core_width}]]

# profile store: a row on the south edge, each bank with its pin channel to the west
set bank_width [microns [[[lindex $profile_store 0] getMaster] getWidth]]
set row_start [expr {$column_1 + $bank_width + 10.0}]
set pitch [expr {($core_right - 4.0 - $row_start) / 4}]
if {$pitch < $bank_width + 6.0} {
  error "macros: profile store pin channels of [expr {$pitch - $bank_width}] um are too narrow"
}
foreach inst $profile_store index {0 1 2 3} {
  set x [expr {$row_start + $index * $pitch + ($pitch - $bank_width)}]
  place $inst $x $core_y R0
}

foreach inst [concat $corner_turn $profile_store] {
  $inst setPlacementStatus LOCKED
}
