# sign-off's workload power of each instance, grouped by kind of cell, unit and threshold voltage,
# with the standby leakage of one corner and the place of every hold buffer
source [file join [file dirname [info script]] design.tcl]

set corner [expr {[info exists ::env(BFR_CORNER)] ? $::env(BFR_CORNER) : "SS"}]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    # the FF corner carries two SIMPLE libraries, and the flow reads the older one
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram7_128x64 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# names without the database's escapes, as sign-off writes them
proc clean {name} {
  return [string map {\\ {}} $name]
}

# activity of the macro pins in sign-off's workload run, for the share of their clock pins
set macro_activity [dict create]
if {[info exists ::env(BFR_PIN_ACTIVITY)] && $::env(BFR_PIN_ACTIVITY) ne ""} {
  set activity [open $::env(BFR_PIN_ACTIVITY)]
  while {[gets $activity line] >= 0} {
    if {[regexp {^set "::so::activity\((.*u_macro)\.(\w+)\)" \{(\S+) (\S+)\}} $line -> name pin density duty]} {
      dict set macro_activity [clean $name] $pin [list $density $duty]
    }
  }
  close $activity
}

# The clock pins' share is sign-off's internal power of the macros less what they draw with the
# same activity and a still clock pin. This comes before the constraints, because a pin of a
# defined clock takes that clock's activity whatever is set on it.
set macro_still_w 0.0
set macro_count 0
if {[dict size $macro_activity] > 0} {
  set_power_activity -global -density 0 -duty 0.5
  dict for {name pins} $macro_activity {
    dict for {pin activity} $pins {
      if {$pin eq "clk"} {
        set activity {0 0.5}
      }
      sta::set_power_pin_activity [[sta::find_instance $name] find_pin $pin] {*}$activity
    }
  }
  dict for {name pins} $macro_activity {
    set macro_still_w [expr {$macro_still_w + [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 0]}]
    incr macro_count
  }
  if {$macro_count != 12} {
    error "power_split: activity of $macro_count macros in $::env(BFR_PIN_ACTIVITY), expected 12"
  }
}

source $::env(BFR_SDC)
set scene [sta::cmd_scene]

# sign-off's figures of each instance
set figures [dict create]
set table [open $::env(BFR_INSTANCES)]
gets $table header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "power_split: unknown header in $::env(BFR_INSTANCES): $header"
}
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  dict set figures [lindex $fields 0] [lrange $fields 2 5]
}
close $table

# units
proc unit_of {name} {
  switch -glob -- $name {
    u_transform.u_corner_turn.* { return corner_turn }
    u_transform.u_profile_store.* { return profile_store }
    u_transform.g_unit* { return butterfly }
    *.* { return other }
  }
  return ""
}

proc sinks {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        lappend found $sink
      }
    }
  }
  return $found
}

# Buffers that the repair added carry no hierarchy, so each takes the unit of the first named
# instance that it drives, looking through further added buffers.
proc driven_unit {inst} {
  set front [list $inst]
  set seen [dict create [$inst getName] 1]
  for {set depth 0} {$depth < 12 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach cell $front {
      foreach sink [sinks $cell] {
        set load [$sink getInst]
        set unit [unit_of [clean [$load getName]]]
        if {$unit ne ""} {
          return $unit
        }
        if {![dict exists $seen [$load getName]]} {
          dict set seen [$load getName] 1
          lappend next $load
        }
      }
    }
    set front $next
  }
  return other
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The pin that a hold buffer delays: its chain of buffers is followed to the first pin of a macro,
# a flip-flop or a logic gate, and a macro pin counts first.
proc hold_target {inst} {
  set front [list $inst]
  set found {}
  for {set depth 0} {$depth < 40 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach cell $front {
      foreach sink [sinks $cell] {
        set load [$sink getInst]
        set master [$load getMaster]
        set pin [regsub {\[.*} [[$sink getMTerm] getName] {}]
        if {[$master isBlock]} {
          return [list macro $pin $load]
        }
        if {[regexp {^hold[0-9]+$} [$load getName]] || [regexp {^(BUF|HB)} [$master getName]]} {
          lappend next $load
        } elseif {[$master isSequential]} {
          lappend found [list [expr {$pin eq "SI" ? "scan_input" : "register"}] $pin $load]
        } else {
          lappend found [list logic - $load]
        }
      }
    }
    set front $next
  }
  foreach place {register scan_input logic} {
    foreach target $found {
      if {[lindex $target 0] eq $place} {
        return $target
      }
    }
  }
  return [list none - $inst]
}

# one pass over the instances
set_power_activity -global -density 0 -duty 0.5
set_power_activity -input -density 0 -duty 0.5
set sums [dict create]
set holds [dict create]
set missing 0

proc add {key values} {
  global sums
  if {![dict exists $sums $key]} {
    dict set sums $key [list 0 0.0 0.0 0.0 0.0 0.0]
  }
  set total [dict get $sums $key]
  set sum [list [expr {[lindex $total 0] + 1}]]
  foreach a [lrange $total 1 end] b $values {
    lappend sum [expr {$a + $b}]
  }
  dict set sums $key $sum
}

foreach inst [[ord::get_db_block] getInsts] {
  set name [clean [$inst getName]]
  set master [$inst getMaster]
  set cell [$master getName]
  if {[string match FILLER* $cell] || [string match DECAP* $cell] || [string match TAPCELL* $cell]} {
    continue
  }
  switch -glob -- $cell {
    *_ASAP7_75t_SL { set vt SLVT }
    *_ASAP7_75t_L { set vt LVT }
    *_ASAP7_75t_R { set vt RVT }
    fakeram* { set vt macro }
    default { error "power_split: no threshold voltage for $cell" }
  }

  if {[$master isBlock]} {
    set part macro
  } elseif {[string match sram_clock_buffer_* $name]} {
    set part macro_clock_buffer
  } elseif {[drives_clock $inst]} {
    set part clock_tree
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set part hold_buffer
  } elseif {[$master isSequential] && [regexp {\.u_bank\.rdata\[} $name]} {
    set part read_data_register
  } elseif {[$master isSequential]} {
    set part flip_flop
  } else {
    set part combinational
  }

  set unit [unit_of $name]
  if {$part eq "hold_buffer"} {
    lassign [hold_target $inst] place pin target
    set unit [unit_of [clean [$target getName]]]
    if {$unit eq ""} {
      set unit [driven_unit $target]
    }
    dict incr holds "$place\t$unit\t$pin"
  } elseif {$unit eq "" && $part ni {clock_tree macro_clock_buffer}} {
    set unit [driven_unit $inst]
  }
  if {$unit eq ""} {
    set unit other
  }

  if {[dict exists $figures $name]} {
    set signoff [dict get $figures $name]
  } else {
    set signoff {0 0 0 0}
    incr missing
  }
  set standby [lindex [sta::instance_power [sta::find_instance $name] $scene] 2]
  set values [list {*}$signoff $standby]

  foreach key [list "$part\t$unit\t$vt" "$part\t$unit\t*" "$part\t*\t*" "*\t*\t$vt" "*\t$unit\t*" "*\t*\t*"] {
    add $key $values
  }
}

if {$missing > 0} {
  error "power_split: $missing instances of the layout have no figure in $::env(BFR_INSTANCES)"
}
set out [open $::env(BFR_OUT) w]
puts $out "part\tunit\tvt\tinstances\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tstandby_${corner}_mw"
foreach key [lsort [dict keys $sums]] {
  set row [dict get $sums $key]
  set line [list $key [lindex $row 0]]
  foreach value [lrange $row 1 end] {
    lappend line [format %.4f [expr {$value * 1e3}]]
  }
  puts $out [join $line \t]
}
if {$macro_count > 0} {
  set macro_internal [lindex [dict get $sums "macro\t*\t*"] 1]
  puts $out [format "macro_clock_pins\t*\tmacro\t%d\t%.4f\t\t\t\t" $macro_count [expr {($macro_internal - $macro_still_w) * 1e3}]]
}
close $out

set out [open $::env(BFR_HOLD_OUT) w]
puts $out "place\tunit\tpin\tbuffers"
foreach key [lsort [dict keys $holds]] {
  puts $out "$key\t[dict get $holds $key]"
}
close $out
puts "power_split: [dict get $sums "*\t*\t*"] into $::env(BFR_OUT)"
