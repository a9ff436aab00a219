# zone budget of a floorplan: each unit's synthesized area with its scan flip-flops, grown to its routed size, the free row area
# of the zone that the floorplan gives it, and the fill, from the database after macro placement
read_db $::env(BFR_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set growth $::env(BFR_GROWTH)

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

# corner-turn columns and the core
set column_a {}
set column_b {}
foreach inst [$block getInsts] {
  if {[regexp {u_corner_turn\.g_bank\\?\[([0-9])\\?\]} [$inst getName] -> bank] && [[$inst getMaster] isBlock]} {
    lappend [expr {$bank < 4 ? "column_a" : "column_b"}] [$inst getBBox]
  }
}
if {[llength $column_a] != 4 || [llength $column_b] != 4} {
  error "zone_budget: expected four corner-turn banks in each column"
}
set core [$block getCoreArea]
set ct_left [tcl::mathfunc::min {*}[lmap box $column_a { $box xMin }]]
set ct_right [tcl::mathfunc::max {*}[lmap box $column_b { $box xMax }]]
set ct_bottom [tcl::mathfunc::min {*}[lmap box [concat $column_a $column_b] { $box yMin }]]

# zones as boxes, and the units that each one holds
set zones [list \
  front_end [list [$core xMin] [$core yMin] $ct_left [$core yMax]] {u_fb_ingress u_unpack u_angle_decode u_phase_align} \
  corner_turn [list $ct_left $ct_bottom $ct_right [$core yMax]] {u_transform.u_corner_turn} \
  control [list $ct_left [$core yMin] $ct_right $ct_bottom] {u_transform.u_xform_ctrl u_transform.u_profile_store u_regs u_reset_ctrl} \
  butterflies [list $ct_right [$core yMin] [$core xMax] [$core yMax]] {u_transform.g_unit u_transform.u_pc_egress}]

# free area: the rows inside each zone, which are already cut around the macros and the keep-out
proc row_area {box} {
  lassign $box left bottom right top
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    set width [expr {min([$row_box xMax], $right) - max([$row_box xMin], $left)}]
    set height [expr {min([$row_box yMax], $top) - max([$row_box yMin], $bottom)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + [microns $width] * [microns $height]}]
    }
  }
  return $area
}

# synthesized area of each unit
set unit_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set unit other
  regexp {^(u_transform\.(g_unit|u_\w+)|u_\w+)} $name -> unit
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[dict exists $unit_area $unit]} {
    set area [expr {$area + [dict get $unit_area $unit]}]
  }
  dict set unit_area $unit $area
}

set out [open $::env(BFR_OUT) w]
puts $out "zone\tunits\tscan_netlist_um2\trouted_estimate_um2\tfree_um2\tfill_pct\tbox_um"
set counted 0.0
foreach {zone box units} $zones {
  set area 0.0
  foreach unit $units {
    dict for {name value} $unit_area {
      if {$name eq $unit} {
        set area [expr {$area + $value}]
        set counted [expr {$counted + $value}]
      }
    }
  }
  set free [row_area $box]
  set fill [expr {100.0 * $area * $growth / $free}]
  puts $out [format "%s\t%s\t%.0f\t%.0f\t%.0f\t%.1f\t%s" $zone [join $units ,] $area [expr {$area * $growth}] $free $fill \
    [join [lmap value $box { format %.1f [microns $value] }] " "]]
  puts [format "zone_budget: %-12s %6.0f um2 with scan, %6.0f at routing, %6.0f um2 free, fill %5.1f%%" $zone $area \
    [expr {$area * $growth}] $free $fill]
}
set total [tcl::mathfunc::double [expr [join [dict values $unit_area] +]]]
puts [format "zone_budget: %.0f of %.0f um2 of cells in a zone" $counted $total]
close $out
