# the placed design and the flow settings against the floorplan and scan targets
set platform $::env(FLOW_HOME)/platforms/asap7
set config $::env(BFR_CONFIG)
set report_file $::env(BFR_REPORT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(BFR_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set lines {}
set misses 0

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

proc result {name ok text} {
  global lines misses
  lappend lines [format "%-24s %-4s %s" $name [expr {$ok ? "pass" : "MISS"}] $text]
  if {!$ok} {
    incr misses
  }
}

# flow settings
source [file join [file dirname [info script]] flow_settings.tcl]
set settings [flow_settings $config]
set keepout [dict get $settings BFR_KEEPOUT]
set target [dict get $settings BFR_UTILIZATION]

# die shape
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [dict get $settings BFR_ASPECT]
result die_aspect [expr {abs($width / $height - $aspect) < 0.01}] "[format %.2f $width] x [format %.2f $height] um, aspect $aspect"
if {[dict exists $settings BFR_DIE_WIDTH] && [dict get $settings BFR_DIE_WIDTH] ne ""} {
  set fixed_width [dict get $settings BFR_DIE_WIDTH]
  set fixed_height [dict get $settings BFR_DIE_HEIGHT]
  result die_outline [expr {abs($width - $fixed_width) < 0.001 && abs($height - $fixed_height) < 0.001}] \
    "fixed at $fixed_width x $fixed_height um"
} else {
  result die_outline 0 "no fixed outline in the flow settings"
}

# keep-out region inside the die
set keepout_box [list [expr {[$die xMax] - round($keepout * $dbu)}] [expr {[$die yMax] - round($keepout * $dbu)}] [$die xMax] [$die yMax]]
proc overlaps_keepout {x1 y1 x2 y2} {
  global keepout_box
  lassign $keepout_box kx1 ky1 kx2 ky2
  expr {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1}
}

# utilization: cells and taps, no fill or decap, and macros, over the core less the keep-out
set cell_area 0.0
set macro_area 0.0
set in_keepout {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[overlaps_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend in_keepout [$inst getName]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $keepout_box kx1 ky1 kx2 ky2
set keepout_in_core [expr {[microns [expr {min($kx2, [$core xMax]) - max($kx1, [$core xMin])}]] \
  * [microns [expr {min($ky2, [$core yMax]) - max($ky1, [$core yMin])}]]}]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - $keepout_in_core}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {$utilization <= $target + 0.5}] \
  "[format %.1f $utilization]% (cells [format %.0f $cell_area], macros [format %.0f $macro_area], core [format %.0f $core_area] um2; target $target% when routed)"

# keep-out: no cell, blockage and obstructions on M1 to M4, no shape of M1 to M4
result keepout_cells [expr {![llength $in_keepout]}] "[llength $in_keepout] cells inside [lrange $in_keepout 0 4]"
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $kx1 && [$box yMin] <= $ky1 && [$box xMax] >= $kx2 && [$box yMax] >= $ky2} {
    set blocked 1
  }
}
result keepout_blockage $blocked "hard placement blockage over ${keepout} x ${keepout} um"
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $kx1 && [$box yMin] <= $ky1 && [$box xMax] >= $kx2 && [$box yMax] >= $ky2} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set missing [lmap layer {M1 M2 M3 M4} { expr {$layer in $obstructed ? [continue] : $layer} }]
# the flow drops routing obstructions from the final DEF, whose wires are checked below instead
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed && ![llength $obstructed]} {
  result keepout_obstructions 1 "routed, obstructions dropped from the final DEF"
} else {
  result keepout_obstructions [expr {![llength $missing]}] "routing obstructions on [lsort $obstructed], missing [join $missing]"
}
set low_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {[$wire isVia]} {
        set layer [[$wire getBlockVia] getBottomLayer]
      }
      if {[$layer getName] in {M1 M2 M3 M4} && [overlaps_keepout [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]} {
        incr low_shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getName] in {M1 M2 M3 M4} && [overlaps_keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        incr low_shapes
      }
    }
  }
}
result keepout_shapes [expr {$low_shapes == 0}] "$low_shapes shapes on M1 to M4"

# pins by edge
set east_limit [expr {[$die yMax] - round($keepout * $dbu)}]
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[string match fb_axis_* $name]} {
    set ok [expr {[$box xMin] == [$die xMin]}]
  } elseif {[string match pc_axis_* $name]} {
    set ok [expr {[$box xMax] == [$die xMax] && [$box yMax] <= $east_limit}]
  } else {
    set ok [expr {[$box yMin] == [$die yMin]}]
  }
  incr counted
  if {!$ok} {
    lappend wrong $name
  }
}
result pin_edges [expr {$counted > 0 && ![llength $wrong]}] "$counted pins, [llength $wrong] on a wrong edge [lrange $wrong 0 4]"

# macros: orientation by bank, placement grid, rows beside them
set site_width 54
set row_height 270
set macro_faults {}
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  regexp {g_bank\\?\[([0-9]+)\\?\]} $name -> index
  if {$master eq "fakeram7_128x64"} {
    set expected [expr {$index < 4 ? "MY" : "R0"}]
  } else {
    set expected R0
  }
  if {[$inst getOrient] ne $expected} {
    lappend macro_faults "$name [$inst getOrient], not $expected"
  }
  set box [$inst getBBox]
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend macro_faults "$name off the placement grid"
  }
}
result macros [expr {[llength $macros] == 12 && ![llength $macro_faults]}] \
  "[llength $macros] macros; [join [lrange $macro_faults 0 3] {; }]"

# rows beside a macro: none, or a stack at least 14 um high
set short_rows {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach side {above below} {
    set stack 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
        continue
      }
      if {$side eq "above" && [$row_box yMin] >= [$box yMax]} {
        set gap [expr {[$row_box yMin] - [$box yMax]}]
      } elseif {$side eq "below" && [$row_box yMax] <= [$box yMin]} {
        set gap [expr {[$box yMin] - [$row_box yMax]}]
      } else {
        continue
      }
      if {$gap < round(14 * $dbu)} {
        incr stack
      }
    }
    if {$stack > 0} {
      # rows within 14 um: the free height on that side must reach 14 um
      set free [expr {$side eq "above" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
      foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
          continue
        }
        if {$side eq "above" && [$other_box yMin] >= [$box yMax]} {
          set free [expr {min($free, [$other_box yMin] - [$box yMax])}]
        } elseif {$side eq "below" && [$other_box yMax] <= [$box yMin]} {
          set free [expr {min($free, [$box yMin] - [$other_box yMax])}]
        }
      }
      if {$free < round(14 * $dbu)} {
        lappend short_rows "[$inst getName] $side ([format %.2f [microns $free]] um)"
      }
    }
  }
}
result macro_rows [expr {![llength $short_rows]}] "[llength $short_rows] short row stacks [lrange $short_rows 0 2]"

# scan: no plain flip-flop, every scan enable driven
set plain {}
set scan 0
set floating {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF)} $master]} {
    lappend plain [$inst getName]
  } elseif {[string match SDF* $master]} {
    incr scan
    if {[[$inst findITerm SE] getNet] eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} {
      lappend floating [$inst getName]
    }
  }
}
result scan_flops [expr {$scan > 0 && ![llength $plain] && ![llength $floating]}] \
  "$scan scan flip-flops, [llength $plain] plain [lrange $plain 0 2], [llength $floating] with an open SE or SI"

# routing layers for signals
set low [dict get $settings MIN_ROUTING_LAYER]
set high [dict get $settings MAX_ROUTING_LAYER]
set tech [ord::get_db_tech]
set low_level [[$tech findLayer $low] getRoutingLevel]
set high_level [[$tech findLayer $high] getRoutingLevel]
set outside 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[[$bterm getNet] getSigType] ni {POWER GROUND} && ($level < $low_level || $level > $high_level)} {
        incr outside
      }
    }
  }
}
result routing_layers [expr {$low eq "M2" && $high eq "M7" && $outside == 0}] \
  "signals on $low to $high, $outside pins outside"

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: pass"
