# global-route usage of the routed placement, as a map and by region
source [file join [file dirname [info script]] design.tcl]

# The router skips nets that already have wires, so the detailed routes are dropped from this copy.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion

# The heat map is filled only once the offscreen viewer exists, so a first image starts it.
set map_options {-display_option {{Heat Maps/Routing Congestion} true} -display_option {{Instances/*} false}
  -display_option {{Nets/*} false} -display_option {{Misc/Scale bar} true}}
save_image -width 200 {*}$map_options $::env(BFR_OUT_DIR)/congestion_warmup.png
gui::dump_heatmap Routing $::env(BFR_OUT_DIR)/congestion.csv
save_image -width 800 {*}$map_options $::env(BFR_IMAGE)

# regions by query
proc box_of {insts} {
  set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] / $::microns)}]
    set y0 [expr {min($y0, [$box yMin] / $::microns)}]
    set x1 [expr {max($x1, [$box xMax] / $::microns)}]
    set y1 [expr {max($y1, [$box yMax] / $::microns)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

set west {}
set east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  error "congestion: [llength $banks] corner-turn macros, not 8"
}
lassign [box_of $banks] all_x0 all_y0 all_x1 all_y1
set middle [expr {($all_x0 + $all_x1) / 2.0}]
foreach inst $banks {
  if {[lindex [box_of [list $inst]] 0] < $middle} {
    lappend west $inst
  } else {
    lappend east $inst
  }
}
lassign [box_of $west] west_x0 west_y0 west_x1 west_y1
lassign [box_of $east] east_x0 east_y0 east_x1 east_y1
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / $microns}]
set die_y1 [expr {[$die yMax] / $microns}]

set pc_y0 1e9
set pc_y1 -1e9
foreach bterm [$block getBTerms] {
  if {[string match pc_axis_* [$bterm getName]]} {
    set box [$bterm getBBox]
    set pc_y0 [expr {min($pc_y0, [$box yMin] / $microns)}]
    set pc_y1 [expr {max($pc_y1, [$box yMax] / $microns)}]
  }
}

# the ring is 5 um wide around both columns; the east strip is 15 um deep along the precoder pins
set regions [list \
  "bank channel" [list $west_x1 [expr {min($west_y0, $east_y0)}] $east_x0 [expr {max($west_y1, $east_y1)}]] \
  "bank ring" [list [expr {$west_x0 - 5}] [expr {min($west_y0, $east_y0) - 5}] [expr {$east_x1 + 5}] [expr {min(max($west_y1, $east_y1) + 5, $die_y1)}]] \
  "east strip" [list [expr {$die_x1 - 15}] [expr {max($pc_y0 - 5, 0)}] $die_x1 [expr {$pc_y1 + 5}]] \
  "keep-out" [list [expr {$die_x1 - 30}] [expr {$die_y1 - 30}] $die_x1 $die_y1] \
  "die" [list 0 0 $die_x1 $die_y1]]

# gcells that lie on a macro are left out of every region, since their lower layers are blocked
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [box_of [list $inst]]
  }
}

set values [dict create]
set map [open $::env(BFR_OUT_DIR)/congestion.csv]
gets $map header
while {[gets $map line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set on_macro 0
  foreach box $macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1} {
      set on_macro 1
      break
    }
  }
  dict for {name box} $regions {
    lassign $box rx0 ry0 rx1 ry1
    if {$x > $rx0 && $x < $rx1 && $y > $ry0 && $y < $ry1 && ($name eq "die" || !$on_macro)} {
      dict lappend values $name $value
    }
    if {$name eq "die" && $x > $rx0 && $x < $rx1 && $y > $ry0 && $y < $ry1 && !$on_macro} {
      dict lappend values "die off macros" $value
    }
  }
}
close $map

set out [open $::env(BFR_OUT) w]
puts $out "region\tx0_um\ty0_um\tx1_um\ty1_um\tgcells\tmean_pct\tp95_pct\tmax_pct\tover_90_pct\tfull_pct"
dict set regions "die off macros" [dict get $regions die]
foreach name {{bank channel} {bank ring} {east strip} keep-out {die off macros} die} {
  if {![dict exists $values $name]} {
    error "congestion: no gcell in region $name"
  }
  set list [lsort -real [dict get $values $name]]
  set count [llength $list]
  set over 0
  set full 0
  foreach value $list {
    if {$value > 90} { incr over }
    if {$value >= 100} { incr full }
  }
  set mean [expr {[tcl::mathop::+ {*}$list] / $count}]
  set p95 [lindex $list [expr {int(0.95 * ($count - 1))}]]
  lassign [dict get $regions $name] x0 y0 x1 y1
  puts $out [format "%s\t%.1f\t%.1f\t%.1f\t%.1f\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $name $x0 $y0 $x1 $y1 $count $mean $p95 [lindex $list end] \
    [expr {100.0 * $over / $count}] [expr {100.0 * $full / $count}]]
}
close $out
