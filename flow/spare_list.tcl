# spare cells of a placed or routed database, by group, and the reach of the groups over the rows
read_db $::env(BFR_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# spares that an ECO has taken, from its list of used cells
set used {}
if {[info exists ::env(BFR_USED_SPARES)] && $::env(BFR_USED_SPARES) ne ""} {
  foreach line [lrange [split [string trim [read [open $::env(BFR_USED_SPARES)]]] \n] 1 end] {
    set name [lindex [split $line \t] 0]
    if {[$block findInst $name] eq "NULL"} {
      error "spares: used spare $name is not in the design"
    }
    dict set used $name 1
  }
}

# spare list
set list [open $::env(BFR_OUT) w]
puts $list "group\tcell\tmaster\tx\ty\tused"
set members {}
set cells 0
set spares 0
set flops 0
set untouched {}
set obstacles {}
set used_kinds {}
set free_flops {}
set free_gates {}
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
  set taken [dict exists $used $name]
  puts $list "$group\t$name\t[$master getName]\t[microns $x]\t[microns $y]\t[expr {$taken ? "yes" : "no"}]"
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  dict lappend members $group $centre
  regsub {_\d$} $kind {} kind
  if {$taken} {
    dict incr used_kinds $kind
  } elseif {$kind eq "flop"} {
    lappend free_flops $centre
  } elseif {$kind ni {tiehi tielo}} {
    dict lappend free_gates $group $centre
  }
  if {$kind eq "flop"} {
    incr flops
  } elseif {$taken == [$inst isDoNotTouch]} {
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

# centres of the free gates of each group
set gate_centres {}
dict for {group points} $free_gates {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  lappend gate_centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc nearest {x y points} {
  set nearest {}
  foreach point $points {
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# every row sampled each micron and at its ends, outside macros and blockages
set step $dbu
set reach 0
set farthest {}
set flop_reach 0
set gate_reach 0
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
    set nearest [nearest $x $y $centres]
    if {$nearest ne {} && $nearest > $reach} {
      set reach $nearest
      set farthest [list $x $y]
    }
    # with none left free, a kind is out of reach everywhere
    if {[dict size $used]} {
      foreach {name points} [list flop_reach $free_flops gate_reach $gate_centres] {
        set distance [nearest $x $y $points]
        set $name [expr {$distance eq {} ? Inf : max([set $name], $distance)}]
      }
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
  "spare gates whose dont_touch mark is wrong: [expr {[llength $untouched] ? [join $untouched] : "none"}]"]
if {[dict size $used]} {
  set kinds [lmap {kind count} $used_kinds {string cat "$count $kind"}]
  lappend lines "spares used          [dict size $used] ([join $kinds {, }])" \
    "groups left whole   [expr {[dict size $members] - [llength [lsort -unique [lmap name [dict keys $used] {regsub {^spare_(g\d+_\d+[a-z]?)_.*} $name {\1}}]]]}]" \
    "free flip-flops     [llength $free_flops]" \
    "groups with a free gate [dict size $free_gates]" \
    [format "farthest site       %.1f um from a free flip-flop, %.1f um from a group with free gates" \
      [expr {$flop_reach / $dbu}] [expr {$gate_reach / $dbu}]]
}
# free spare flip-flops near the register block's clock pins that the tree leaves ungated on each
# named clock, traced back through the tree's buffers and inverters to the clock port
source [file join [file dirname [info script]] clock_source.tcl]

set register_faults {}
if {[info exists ::env(BFR_SPARE_REGISTER_CLOCKS)] && $::env(BFR_SPARE_REGISTER_CLOCKS) ne ""} {
  foreach clock [register_clocks] {
    set leaves {}
    foreach inst [$block getInsts] {
      if {![string match u_regs.* [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
      }
      set pin [$inst findITerm CLK]
      if {$pin ne "NULL" && [clock_source $pin] eq $clock} {
        set box [$pin getBBox]
        lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      }
    }
    set near 0
    foreach flop $free_flops {
      set distance [nearest {*}$flop $leaves]
      if {$distance ne {} && $distance <= 20.0 * $dbu} {
        incr near
      }
    }
    lappend lines "free flip-flops within 20 um of the register block's $clock leaf pins: $near ([llength $leaves] leaf pins)"
    if {![llength $leaves]} {
      lappend register_faults "no register block clock pin on $clock"
    } elseif {$near < 4} {
      lappend register_faults "$near free flip-flops within 20 um of the register block's $clock leaf pins, 4 needed"
    }
  }
}
set summary [open [file rootname $::env(BFR_OUT)].txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

# about 1% of the logic cells, every row site within about 20 um of a group, every spare gate held
# but those that an ECO has used
set share [expr {100.0 * $spares / ($cells + $spares)}]
set faults {}
if {$share < 0.8 || $share > 1.2} {
  lappend faults [format "spare share %.2f%% outside 0.8 to 1.2%%" $share]
}
if {$reach > [expr {20.5 * $dbu}]} {
  lappend faults [format "a row site %.1f um from the nearest group" [expr {$reach / $dbu}]]
}
if {[llength $untouched]} {
  lappend faults "[llength $untouched] spare gates whose dont_touch mark is wrong"
}
lappend faults {*}$register_faults
if {[llength $faults]} {
  error "spares: [join $faults {; }]"
}
puts "spares: pass"
