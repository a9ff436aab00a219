# spare cell groups on a lattice over the standard-cell area, placed before detailed placement,
# which legalizes them; the scan chains are stitched earlier, so no spare joins one
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# group contents: kind, master, tie net of its inputs
set flop_vt [dict get {LVT L RVT R SLVT SL} [lindex $::env(ASAP7_USE_VT) 0]]
set contents [list flop SDFHx1_ASAP7_75t_$flop_vt low {*}{
  tiehi TIEHIx1_ASAP7_75t_R {}
  tielo TIELOx1_ASAP7_75t_R {}
  inv_0 INVx1_ASAP7_75t_R low
  inv_1 INVx1_ASAP7_75t_R low
  nand2_0 NAND2x1_ASAP7_75t_R high
  nand2_1 NAND2x1_ASAP7_75t_R high
  nor2_0 NOR2x1_ASAP7_75t_R low
  nor2_1 NOR2x1_ASAP7_75t_R low
  aoi21 AOI21x1_ASAP7_75t_R high
  oai21 OAI21x1_ASAP7_75t_R low
}]

# The cells stack on shelves of at most 36 sites (1.94 um), so that a group also fits the 2 um
# strips of rows left between a macro's halo and the core edge.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set shelf_limit [expr {36 * $site_width}]
set layout {}
set shelf 0
set offset 0
set width 0
foreach {kind master_name tie} $contents {
  set cell_width [[find_master $master_name] getWidth]
  if {$offset + $cell_width > $shelf_limit} {
    incr shelf
    set offset 0
  }
  lappend layout $kind $master_name $tie $offset $shelf
  incr offset $cell_width
  set width [expr {max($width, $offset)}]
}
set shelves [expr {$shelf + 1}]

# obstacles: macros and placement blockages such as the keep-out (the rows are already cut
# around each macro's halo)
set obstacles {}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    incr cells
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# row segments by their lower edge
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [lindex [lsort -integer [dict keys $rows]] 0]
set floor [dict create rows $rows obstacles $obstacles width $width shelves $shelves row_height $row_height row_base $row_base]

# A group fits where row segments hold its width on each shelf, clear of every obstacle. It is
# slid along its first row to stay inside the segment under the point.
proc free_at {floor x y} {
  dict with floor {}
  set base [expr {$row_base + (($y - $row_base) / $row_height) * $row_height}]
  if {![dict exists $rows $base]} {
    return {}
  }
  set origin {}
  foreach segment [dict get $rows $base] {
    lassign $segment row_left row_right row_top orient site
    if {$x >= $row_left && $x <= $row_right && $row_right - $row_left >= $width} {
      set left [expr {min(max($x - $width / 2, $row_left), $row_right - $width)}]
      set origin [expr {$row_left + (($left - $row_left) / $site) * $site}]
      break
    }
  }
  if {$origin eq {}} {
    return {}
  }
  set right [expr {$origin + $width}]
  set top [expr {$base + $shelves * $row_height}]
  foreach obstacle $obstacles {
    lassign $obstacle obstacle_left obstacle_bottom obstacle_right obstacle_top
    if {$right > $obstacle_left && $origin < $obstacle_right && $top > $obstacle_bottom && $base < $obstacle_top} {
      return {}
    }
  }
  set orients {}
  for {set shelf 0} {$shelf < $shelves} {incr shelf} {
    set bottom [expr {$base + $shelf * $row_height}]
    if {![dict exists $rows $bottom]} {
      return {}
    }
    foreach segment [dict get $rows $bottom] {
      lassign $segment row_left row_right row_top orient
      if {$origin >= $row_left && $right <= $row_right} {
        lappend orients $orient
        break
      }
    }
    if {[llength $orients] <= $shelf} {
      return {}
    }
  }
  return [list $origin $base $orients]
}

# lattice of about 25 um over the core
set pitch [expr {25.0 * $dbu}]
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil($core_width / $pitch))}]
set lattice_rows [expr {int(ceil($core_height / $pitch))}]
set step_x [expr {double($core_width) / $columns}]
set step_y [expr {double($core_height) / $lattice_rows}]

# nearest free place to a point within a reach, searched on square rings
proc nearest_free {floor x y reach step} {
  set spot [free_at $floor $x $y]
  for {set radius $step} {$spot eq {} && $radius <= $reach} {incr radius $step} {
    set best {}
    for {set dx -$radius} {$dx <= $radius} {incr dx $step} {
      foreach dy [list -$radius $radius] {
        foreach {offset_x offset_y} [list $dx $dy $dy $dx] {
          set candidate [free_at $floor [expr {$x + $offset_x}] [expr {$y + $offset_y}]]
          if {$candidate ne {} && ($best eq {} || hypot($offset_x, $offset_y) < [lindex $best 0])} {
            set best [list [expr {hypot($offset_x, $offset_y)}] $candidate]
          }
        }
      }
    }
    if {$best ne {}} {
      set spot [lindex $best 1]
    }
  }
  return $spot
}

# row site farthest from every group centre, sampled each micron and at the ends of each row
proc farthest_site {floor centres dbu} {
  dict with floor {}
  set worst {0 0 0}
  dict for {bottom segments} $rows {
    set y [expr {$bottom + $row_height / 2}]
    foreach segment $segments {
      lassign $segment row_left row_right
      set samples {}
      for {set x $row_left} {$x < $row_right} {incr x $dbu} {
        lappend samples $x
      }
      lappend samples $row_right
      foreach x $samples {
        set blocked 0
        foreach obstacle $obstacles {
          lassign $obstacle left obstacle_bottom right obstacle_top
          if {$x >= $left && $x <= $right && $y >= $obstacle_bottom && $y <= $obstacle_top} {
            set blocked 1
            break
          }
        }
        if {$blocked} {
          continue
        }
        set nearest Inf
        foreach centre $centres {
          set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
        }
        if {$nearest > [lindex $worst 0]} {
          set worst [list $nearest $x $y]
        }
      }
    }
  }
  return $worst
}

# A point inside a macro, its halo or the keep-out moves to the nearest free place within half a
# step, so that it never crowds a neighbouring group; a point with none is dropped.
set search_step [expr {round(0.54 * $dbu)}]
set reach [expr {round(min($step_x, $step_y) / 2)}]
set groups {}
set centres {}
for {set lattice_row 0} {$lattice_row < $lattice_rows} {incr lattice_row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($lattice_row + 0.5) * $step_y)}]
    set spot [nearest_free $floor $x $y $reach $search_step]
    if {$spot ne {}} {
      lappend groups [list g${lattice_row}_$column {*}$spot]
      lappend centres [list [expr {[lindex $spot 0] + $width / 2}] [expr {[lindex $spot 1] + $shelves * $row_height / 2}]]
    }
  }
}

# Sites left farther than 20 um from every group, as beside the macros, get a group of their own
# at the nearest free place, named after their lattice cell with a letter.
set limit [expr {20.0 * $dbu}]
set added 0
while {1} {
  lassign [farthest_site $floor $centres $dbu] distance x y
  if {$distance <= $limit} {
    break
  }
  set spot [nearest_free $floor [expr {round($x)}] [expr {round($y)}] [expr {round($limit / 2)}] $search_step]
  if {$spot eq {} || $added >= 20} {
    error [format "spares: no group within 20 um of (%.2f, %.2f)" [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  set lattice_row [expr {int(([lindex $spot 1] - [$core yMin]) / $step_y)}]
  set column [expr {int(([lindex $spot 0] - [$core xMin]) / $step_x)}]
  lappend groups [list g${lattice_row}_${column}[string index abcdefghijklmnopqrst $added] {*}$spot]
  lappend centres [list [expr {[lindex $spot 0] + $width / 2}] [expr {[lindex $spot 1] + $shelves * $row_height / 2}]]
  incr added
}

# Flip-flop groups beside the register block: the register block's clock pins on each named clock
# port's own net, which the tree leaves ungated, get four spare flip-flops at the nearest free place
# to their median, for a later metal-only ECO that adds registers there.
proc shelf_layout {contents shelf_limit} {
  set layout {}
  set shelf 0
  set offset 0
  set width 0
  foreach {kind master_name tie} $contents {
    set cell_width [[find_master $master_name] getWidth]
    if {$offset + $cell_width > $shelf_limit} {
      incr shelf
      set offset 0
    }
    lappend layout $kind $master_name $tie $offset $shelf
    incr offset $cell_width
    set width [expr {max($width, $offset)}]
  }
  list $layout $width [expr {$shelf + 1}]
}

set register_contents [list tielo TIELOx1_ASAP7_75t_R {}]
foreach index {0 1 2 3} {
  lappend register_contents flop_$index SDFHx1_ASAP7_75t_$flop_vt low
}
lassign [shelf_layout $register_contents $shelf_limit] register_layout register_width register_shelves
set register_floor [dict replace $floor width $register_width shelves $register_shelves]
set group_layouts {}
source [file join [file dirname [info script]] clock_source.tcl]
set register_pins {}
foreach inst [$block getInsts] {
  if {[string match u_regs.* [$inst getName]] && [[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
    dict lappend register_pins [clock_source [$inst findITerm CLK]] [$inst getLocation]
  }
}
foreach clock [register_clocks] letter {y z} {
  if {$clock eq ""} {
    break
  }
  set xs {}
  set ys {}
  if {[dict exists $register_pins $clock]} {
    foreach location [dict get $register_pins $clock] {
      lassign $location x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "spares: no register of the register block on $clock"
  }
  set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  set spot [nearest_free $register_floor $x $y [expr {round(20.0 * $dbu)}] $search_step]
  if {$spot eq {}} {
    error [format "spares: no free place within 20 um of the register block's %s registers at (%.2f, %.2f)" $clock \
      [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  set lattice_row [expr {int(([lindex $spot 1] - [$core yMin]) / $step_y)}]
  set column [expr {int(([lindex $spot 0] - [$core xMin]) / $step_x)}]
  set name g${lattice_row}_${column}$letter
  lappend groups [list $name {*}$spot]
  dict set group_layouts $name $register_layout
  puts [format "spares: four flip-flops in group %s beside the register block's %d registers on %s" $name [llength $xs] $clock]
}

# cells on their shelves, inputs on the group's tie cells
set placed 0
foreach group $groups {
  lassign $group group_name x y orients
  set prefix spare_$group_name
  set group_layout [expr {[dict exists $group_layouts $group_name] ? [dict get $group_layouts $group_name] : $layout}]
  set low [odb::dbNet_create $block ${prefix}_low]
  set high NULL
  if {"tiehi" in $group_layout} {
    set high [odb::dbNet_create $block ${prefix}_high]
  }
  foreach {kind master_name tie offset shelf} $group_layout {
    set inst [odb::dbInst_create $block [find_master $master_name] ${prefix}_$kind]
    $inst setOrient [lindex $orients $shelf]
    $inst setLocation [expr {$x + $offset}] [expr {$y + $shelf * $row_height}]
    $inst setPlacementStatus PLACED
    incr placed

    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {$tie eq "high" ? $high : $low}]
      }
    }
    switch $kind {
      tielo {[$inst findITerm L] connect $low}
      tiehi {[$inst findITerm H] connect $high}
    }

    # The flip-flop stays free of dont_touch, because the tree builder stops on a dont_touch register.
    if {![string match flop* $kind]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  if {$high ne "NULL"} {
    $high setDoNotTouch 1
  }
}
global_connect

puts [format "spares: %d groups of mostly %d cells on a %.1f x %.1f um lattice (%d added for reach), %d cells, %.2f%% of the %d placed cells, every site within %.1f um of a group" \
  [llength $groups] [expr {[llength $layout] / 5}] [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $added \
  $placed [expr {100.0 * $placed / $cells}] $cells [expr {[lindex [farthest_site $floor $centres $dbu] 0] / $dbu}]]
