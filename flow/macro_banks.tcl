set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width 0.054
# eight rows, so that the M4 pins of a macro on a row also sit on their tracks
set macro_step_y 2.16

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

# macros by master, in order of their bank index
proc banks {master_name path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set name [$inst getName]
    if {[string match *$path* $name] && [regexp {g_bank\\?\[([0-9]+)\\?\]} $name -> index]} {
      lappend found [list $index $inst]
    }
  }
  lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}

# lower left corner on the placement grid of the core
proc on_grid {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_x}]

set corner_turn [banks fakeram7_128x64 u_corner_turn]
set profile_store [banks fakeram_256x64 u_profile_store]
if {[llength $corner_turn] != 8 || [llength $profile_store] != 4} {
  error "macros: found [llength $corner_turn] corner-turn and [llength $profile_store] profile banks, expected 8 and 4"
}

proc place {inst x y orient} {
  global core_x core_y site_width macro_step_y
  set x [on_grid $x $core_x $site_width]
  set y [on_grid $y $core_y $macro_step_y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# corner-turn: buffer 0 in a mirrored column from column_0, buffer 1 beside it, pins facing one
# channel, both columns under the top of the core; gives the second column's left edge
proc place_corner_turn {column_0} {
  global corner_turn core_y core_top macro_step_y
  set bank_width [microns [[[lindex $corner_turn 0] getMaster] getWidth]]
  set bank_height [microns [[[lindex $corner_turn 0] getMaster] getHeight]]
  set channel 20.0
  # Abutted banks left the router's wire to a bank's top pin too close to the bank above, so the
  # banks of a column stand one macro step apart.
  set bank_pitch [expr {$bank_height + $macro_step_y}]
  set column_1 [expr {$column_0 + $bank_width + $channel}]
  set column_bottom [on_grid [expr {$core_top - 3 * $bank_pitch - $bank_height}] $core_y $macro_step_y]
  foreach inst $corner_turn index {0 1 2 3 4 5 6 7} {
    set y [expr {$column_bottom + (3 - ($index % 4)) * $bank_pitch}]
    if {$index < 4} {
      place $inst $column_0 $y MY
    } else {
      place $inst $column_1 $y R0
    }
  }
  return $column_1
}
