# spare cells of a placed or routed database, by group, and the reach of the groups over the rows
read_db $::env(BFR_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# spare list
set list [open $::env(BFR_OUT) w]
puts $list "group\tcell\tmaster\tx\ty"
set members {}
set cells 0
set spares 0
set flops 0
set untouched {}
set obstacles {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  if {![regexp {^spare_(g\d+_\d+[a-z]?)_(\w+)$} $name -> group kind]} {
    # fill, decap and taps are not logic cells
    if {![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]
        && ![string match {TAPCELL*} [$master getName]]} {
      incr cells
    }
    continue
  }
  incr spares
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  puts $list "$group\t$name\t[$master getName]\t[microns $x]\t[microns $y]"
  dict lappend members $group [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  if {$kind eq "flop"} {
    incr flops
  } elseif {![$inst isDoNotTouch]} {
    lappend untouched $name
  }
}
close $list
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# group centres and the spread of each group about its centre
set centres {}
set spread 0
dict for {group points} $members {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set centre_x [expr {$sum_x / [llength $points]}]
  set centre_y [expr {$sum_y / [llength $points]}]
  lappend centres [list $centre_x $centre_y]
  foreach point $points {
    set spread [expr {max($spread, hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $centre_y))}]
  }
}

# every row sampled each micron and at its ends, outside macros and blockages
set step $dbu
set reach 0
set farthest {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set samples {}
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
    lappend samples $x
  }
  lappend samples [$box xMax]
  foreach x $samples {
    set blocked 0
    foreach obstacle $obstacles {
      lassign $obstacle left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      continue
    }
    set nearest {}
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne {} && $nearest > $reach} {
      set reach $nearest
      set farthest [list $x $y]
    }
  }
}

if {![dict size $members]} {
  error "spares: no spare cell in $::env(BFR_ODB)"
}
set lines [list \
  "spare groups        [dict size $members]" \
  "spare cells         $spares ($flops flip-flops)" \
  "other logic cells   $cells" \
  [format "spare share         %.2f%%" [expr {100.0 * $spares / ($cells + $spares)}]] \
  [format "farthest site       %.1f um from a group, at (%s, %s)" [expr {$reach / $dbu}] [microns [lindex $farthest 0]] [microns [lindex $farthest 1]]] \
  [format "group spread        %.1f um at most from its centre" [expr {$spread / $dbu}]] \
  "spare gates without dont_touch: [expr {[llength $untouched] ? [join $untouched] : "none"}]"]
set summary [open [file rootname $::env(BFR_OUT)].txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

# about 1% of the logic cells, every row site within about 20 um of a group, every spare gate held
set share [expr {100.0 * $spares / ($cells + $spares)}]
set faults {}
if {$share < 0.8 || $share > 1.2} {
  lappend faults [format "spare share %.2f%% outside 0.8 to 1.2%%" $share]
}
if {$reach > [expr {20.5 * $dbu}]} {
  lappend faults [format "a row site %.1f um from the nearest group" [expr {$reach / $dbu}]]
}
if {[llength $untouched]} {
  lappend faults "[llength $untouched] spare gates without dont_touch"
}
if {[llength $faults]} {
  error "spares: [join $faults {; }]"
}
puts "spares: pass"
