# clock arrivals and slews at the register, clock gate and SRAM clock pins of the routed design
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(BFR_CORNER)
set tag [dict get {slow SS fast FF typical TT} $corner]
foreach vt {LVT RVT SLVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*] {
    read_liberty $library
  }
}
foreach macro {fakeram7_128x64 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(BFR_ODB)
# the layout times crosstalk, and these figures are on plain tables as sign-off reads them
source $::env(TOOL_PLAIN_TCL)
set ::clock_tree_built 1
source $::env(BFR_SDC)
read_spef $::env(BFR_SPEF)

proc pin_groups {} {
  set groups {}
  foreach pin [get_pins -hierarchical */CLK] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDFH* $master]} {
      dict lappend groups register $pin
    } elseif {[string match ICG* $master]} {
      dict lappend groups gate $pin
    }
  }
  foreach pin [get_pins -hierarchical */clk] {
    dict lappend groups sram $pin
  }
  return $groups
}

puts [format "%-10s %-9s %6s %8s %8s %8s %8s" clock sinks count min_ps mean_ps max_ps slew_ps]
dict for {group pins} [pin_groups] {
  set by_clock {}
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    dict lappend by_clock $clock [list $arrival $slew]
  }
  dict for {clock values} $by_clock {
    set arrivals [lsort -real [lmap value $values { lindex $value 0 }]]
    set slews [lsort -real [lmap value $values { lindex $value 1 }]]
    set sum 0.0
    foreach arrival $arrivals {
      set sum [expr {$sum + $arrival}]
    }
    puts [format "%-10s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $clock $group [llength $arrivals] \
      [lindex $arrivals 0] [expr {$sum / [llength $arrivals]}] [lindex $arrivals end] [lindex $slews end]]
  }
}

# slowest clock edges
set edges {}
dict for {group pins} [pin_groups] {
  foreach pin $pins {
    if {[llength [get_property $pin clocks]]} {
      lappend edges [list [get_full_name $pin] [get_property $pin slew_max_rise] [get_property $pin arrival_max_rise]]
    }
  }
}
puts "\nslowest clock edges (pin, slew, arrival in ps)"
foreach edge [lrange [lsort -real -decreasing -index 1 $edges] 0 11] {
  puts [format "%-70s %7.1f %7.1f" {*}$edge]
}
