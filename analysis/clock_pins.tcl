# clock pins of every register, clock gate and SRAM macro, each of which must see a clock
if {![info exists ::design_loaded]} {
  source [file join [file dirname [info script]] load.tcl]
}

# BFR_CUT_CLOCK names one instance, a clock gate, whose arcs are disabled so that its output
# carries no clock. It exists to show that the count below fails a design with one unclocked branch.
if {[info exists ::env(BFR_CUT_CLOCK)] && $::env(BFR_CUT_CLOCK) ne ""} {
  set cut [get_cells -quiet $::env(BFR_CUT_CLOCK)]
  if {[llength $cut] != 1} {
    error "clock pins: BFR_CUT_CLOCK names no single instance ($::env(BFR_CUT_CLOCK))"
  }
  set_disable_timing $cut
  puts "clock pins: arcs of [get_full_name $cut] ([get_property $cut ref_name]) disabled"
}

# spare flip-flops that an ECO uses as registers, from the first column of BFR_USED_SPARES
set used_spares {}
set used_path [expr {[info exists ::env(BFR_USED_SPARES)] ? $::env(BFR_USED_SPARES) : ""}]
if {$used_path ne ""} {
  set channel [open $used_path r]
  gets $channel header
  if {[lindex [split $header \t] 0] ne "cell"} {
    error "clock pins: $used_path has no header with a first column cell"
  }
  while {[gets $channel line] >= 0} {
    set name [lindex [split $line \t] 0]
    if {$name eq ""} {
      continue
    }
    set cell [get_cells -quiet $name]
    if {![string match spare_* $name] || [llength $cell] != 1} {
      error "clock pins: $name of $used_path is no spare cell of the design"
    }
    if {[string match SDFH* [get_property $cell ref_name]]} {
      lappend used_spares $name
    }
  }
  close $channel
}

# registers and macros by their Liberty clock pins, then macros and gates by cell. The spare
# flip-flops (spare_*) have their clock tied low, so that the tree skips them, and are counted apart,
# but those that an ECO uses are registers like any other.
set clock_pins [dict create]
set spare_clock_pins 0
set clocked_spares {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[string match spare_* $name] && $name ni $used_spares} {
    incr spare_clock_pins
    if {[llength [get_property $pin clocks]]} {
      lappend clocked_spares $name
    }
    continue
  }
  set kind [expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? "macro" : "register"}]
  dict set clock_pins [get_full_name $pin] [list $kind $pin]
}
foreach cell [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
  dict set clock_pins [get_full_name $cell]/clk [list macro [get_pins [get_full_name $cell]/clk]]
}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  dict set clock_pins [get_full_name $cell]/CLK [list gate [get_pins [get_full_name $cell]/CLK]]
}

# pins without a clock
set counts [dict create register 0 macro 0 gate 0]
set unclocked_counts $counts
set unclocked {}
dict for {name entry} $clock_pins {
  lassign $entry kind pin
  dict incr counts $kind
  if {[llength [get_property $pin clocks]] == 0} {
    dict incr unclocked_counts $kind
    lappend unclocked [list $kind $name [get_property [get_cells -of_objects $pin] ref_name]]
  }
}
dict for {kind count} $counts {
  puts [format "clock pins: %-8s %6d, %d without a clock" $kind $count [dict get $unclocked_counts $kind]]
}
puts "clock pins: $spare_clock_pins spare flip-flops with their clock tied low, left out"
if {$used_path ne ""} {
  puts "clock pins: [llength $used_spares] used spare flip-flops of $used_path counted as registers"
}
if {[llength $clocked_spares]} {
  error "clock pins: spare flip-flops left out but clocked: [join [lrange $clocked_spares 0 9]]"
}
if {[dict get $counts macro] != 12} {
  error "clock pins: [dict get $counts macro] SRAM macro clock pins, not 12"
}

set out [open $clock_pins_out w]
puts $out "kind\tpin\tcell"
foreach entry $unclocked {
  puts $out [join $entry \t]
}
close $out
set unclocked_pins [llength $unclocked]
