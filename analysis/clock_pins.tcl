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

# registers and macros by their Liberty clock pins, then macros and gates by cell. The spare
# flip-flops (spare_*) have their clock tied low, so that the tree skips them, and are counted apart.
set clock_pins [dict create]
set spare_clock_pins 0
foreach pin [all_registers -clock_pins] {
  if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
    incr spare_clock_pins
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
