source [file join [file dirname [info script]] macro_banks.tcl]

# The front end takes the west zone and the corner-turn columns stand east of it under the top of
# the core, so that the butterfly units get the east part below the keep-out (zone budget in the
# specification, section Floorplan of bfr-tri).
set front_end_width 34.0
set column_0 [expr {$core_x + $front_end_width}]
place_corner_turn $column_0

# profile store: a row on the south edge under the corner-turn columns, each bank with its pin
# channel to the west
set bank_width [microns [[[lindex $profile_store 0] getMaster] getWidth]]
set pitch [expr {$bank_width + 7.0}]
foreach inst $profile_store index {0 1 2 3} {
  set x [expr {$column_0 + $index * $pitch + ($pitch - $bank_width)}]
  place $inst $x $core_y R0
}

foreach inst [concat $corner_turn $profile_store] {
  $inst setPlacementStatus LOCKED
}
