# the placed design against its constraints, its supply and the legality of its cells and macros
set platform $::env(FLOW_HOME)/platforms/asap7
set failures {}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $library
  }
}
foreach macro {fakeram7_128x64 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(BFR_DEF)

# queries of the constraints that find nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
source $::env(BFR_SDC)
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# untimed endpoints and clocks
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops -multiple_clock \
    -no_input_delay -no_output_delay
}
puts $setup_report

# Spare flip-flops (spare_*) have their clock tied low so that the tree skips them, and their clock
# pins are the only unclocked ones allowed; the warning goes when it lists nothing else.
set unclocked {}
set listing 0
foreach line [split $setup_report \n] {
  if {[regexp {There are [0-9]+ unclocked register/latch pins} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
    lappend unclocked $pin
  } else {
    set listing 0
  }
}
set spare_clocks [llength [lsearch -all -regexp $unclocked {^spare_g\d+_\d+[a-z]?_flop(_\d)?/CLK$}]]
if {[llength $unclocked] && $spare_clocks == [llength $unclocked]} {
  regsub {There are [0-9]+ unclocked register/latch pins} $setup_report {spare clock pins} setup_report
  puts "check_constraints: $spare_clocks spare flip-flop clock pins (spare_*) tied low, left out"
}
if {[regexp {[1-9][0-9]* (unconstrained|unclocked|register|combinational loop|generated|input|output)} $setup_report]} {
  lappend failures "check_setup reports gaps"
}
with_output_to_variable unconstrained_report {
  report_checks -unconstrained -format end -group_path_count 10
}
foreach line [split $unconstrained_report \n] {
  if {[string match -nocase "*unconstrained*" $line]} {
    lappend failures "unconstrained path: [string trim $line]"
  }
}

# legal cells and macros
if {[catch {check_placement -verbose} violations] || ([string is integer -strict $violations] && $violations > 0)} {
  lappend failures "check_placement: $violations"
}
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
  }
}

# supplies: every supply pin on its net, and each net a connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_constraints: [llength $failures] failures"
  exit 1
}
puts "check_constraints: pass"
