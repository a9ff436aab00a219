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

# each SRAM clock pin against the earliest of the registers that drive its inputs
if {[info exists ::env(BFR_LEAD_OUT)]} {
  set channel [open $::env(BFR_LEAD_OUT) w]
  puts $channel "macro\tgate\tpin_ps\tearliest_register_ps\tlead_ps"
  set short 0
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    incr macros
    set gate NULL
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      puts "clock_report: the clock pin of [$inst getName] is not behind its gate"
      incr short
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
        lappend inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
    set registers {}
    foreach cell [get_cells -quiet [get_fanin -to $inputs -flat -only_cells -startpoints_only]] {
      set pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {[llength $pin]} {
        lappend registers [get_property $pin arrival_max_rise]
      }
    }
    if {![llength $registers]} {
      puts "clock_report: no input register of [$inst getName]"
      incr short
      continue
    }
    set earliest [tcl::mathfunc::min {*}$registers]
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    set lead [expr {$earliest - $arrival}]
    puts $channel [format "%s\t%s\t%.1f\t%.1f\t%.1f" [$inst getName] [$gate getName] $arrival $earliest $lead]
    if {$lead < $::env(BFR_LEAD_MIN)} {
      puts [format "clock_report: [$inst getName] leads its input registers by %.1f ps, under %s" $lead $::env(BFR_LEAD_MIN)]
      incr short
    }
  }
  close $channel
  if {$macros != 12 || $short} {
    error "clock_report: $short of $macros SRAM clock pins short of their lead or not behind a gate"
  }
  puts "clock_report: every one of $macros SRAM clock pins leads its input registers by $::env(BFR_LEAD_MIN) ps or more"
}
