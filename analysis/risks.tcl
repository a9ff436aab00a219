# slack of the block's known risks on the routed design, one corner
if {![info exists ::design_loaded]} {
  source [file join [file dirname [info script]] load.tcl]
}
set out [open [expr {[info exists ::risks_out] ? $::risks_out : $::env(BFR_OUT)}] w]
puts $out "risk\tgroup\tcheck\tendpoints\tslack_ps\tdepth\tstartpoint\tendpoint"

# the worst path's launch point and the cells between it and the endpoint
proc path_summary {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set start 0
  for {set i 0} {$i < [llength $pins]} {incr i} {
    set pin [lindex $pins $i]
    if {[$pin is_top_level_port]} {
      if {[get_property $pin direction] eq "input" && [llength [get_clocks -quiet [get_full_name $pin]]] == 0} {
        set start $i
        break
      }
      continue
    }
    if {[regexp {^(SDFH|DFF|DHL|ICG|fakeram)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      set start $i
      break
    }
  }
  set launch [point_name [lindex $pins $start]]
  set capture [point_name [lindex $pins end]]
  set cells {}
  foreach pin [lrange $pins [expr {$start + 1}] end] {
    set name [point_name $pin]
    if {![$pin is_top_level_port] && $name ne $launch && $name ne $capture && $name ni $cells} {
      lappend cells $name
    }
  }
  return [list [llength $cells] $launch $capture]
}

proc point_name {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

# worst path of a group, for setup (max) or hold (min); an empty group stops the run
proc group_slack {risk group check args} {
  set delay [dict get {setup max hold min} $check]
  set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    error "risks: no path for $risk $group ($args)"
  }
  set worst [lindex $ends 0]
  set endpoints {}
  foreach end $ends {
    dict set endpoints [get_full_name [[$end path] pin]] 1
    if {[$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  lassign [path_summary $worst] depth startpoint endpoint
  set slack [expr {[$worst slack] * 1e12}]
  puts $::out [format "%s\t%s\t%s\t%d\t%.1f\t%d\t%s\t%s" $risk $group $check [dict size $endpoints] $slack $depth $startpoint $endpoint]
  puts [format "risks: %-12s %-28s %-5s %5d endpoints, worst %7.1f ps, depth %d" $risk $group $check [dict size $endpoints] $slack $depth]
}

# running phase sum
set phase [get_cells {u_phase_align.phase[*}]
if {[llength $phase] != 32} {
  error "risks: [llength $phase] phase sum registers, not 32"
}
group_slack phase_sum loop setup -from $phase -to $phase
group_slack phase_sum loop hold -from $phase -to $phase
group_slack phase_sum into setup -to $phase

# butterfly multipliers: the product stage, then the sum and round behind it
foreach unit {0 1} {
  set products [get_cells "u_transform.g_unit\[$unit\].u_unit.*product*"]
  group_slack multiplier "unit $unit product" setup -to $products
  group_slack multiplier "unit $unit sum and round" setup -from $products
}

# corner-turn banks
set banks [get_cells {u_transform.u_corner_turn.g_bank[*].u_bank.u_macro}]
if {[llength $banks] != 8} {
  error "risks: [llength $banks] corner-turn macros, not 8"
}
set bank_inputs [get_pins -of_objects $banks -filter "direction == input"]
set bank_inputs [lsearch -all -inline -not -regexp [lmap pin $bank_inputs {get_full_name $pin}] {/clk$}]
set bank_inputs [get_pins $bank_inputs]
set read_registers [get_cells {u_transform.u_corner_turn.g_bank[*].u_bank.rdata[*}]
foreach check {setup hold} {
  group_slack banks "into the macros" $check -to $bank_inputs
  group_slack banks "out of the macros" $check -from $banks
  group_slack banks "read registers onward" $check -from $read_registers
}

# precoder stream on the east edge
set pc_outputs [get_ports {pc_axis_t*}]
set pc_outputs [lsearch -all -inline -not [lmap port $pc_outputs {get_full_name $port}] pc_axis_tready]
foreach check {setup hold} {
  group_slack precoder outputs $check -to [get_ports $pc_outputs]
  group_slack precoder "tready input" $check -from [get_ports pc_axis_tready]
}

# routed length of the precoder port nets, and how far their driving cells stand from the east edge
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die_right [[$block getDieArea] xMax]
set lengths {}
set distances {}
foreach bterm [$block getBTerms] {
  if {![string match pc_axis_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {[$net getWire] eq "NULL"} {
    error "risks: precoder net [$net getName] has no wire"
  }
  lappend lengths [expr {[[$net getWire] getLength] / $microns}]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend distances [expr {($die_right - [$box xMax]) / $microns}]
  }
}
foreach {name values} [list "port net length" $lengths "cell to east edge" $distances] {
  set sorted [lsort -real $values]
  puts $out [format "precoder\t%s\tum\t%d\t%.1f\t\tmean %.1f\tleast %.1f" $name [llength $sorted] [lindex $sorted end] \
    [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] [lindex $sorted 0]]
  puts [format "risks: precoder %s: %d, longest %.1f um, mean %.1f um" $name [llength $sorted] [lindex $sorted end] \
    [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]]
}

# SLVT share of logic instances, by unit
set counts [dict create]
foreach cell [get_cells *] {
  set reference [get_property $cell ref_name]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $reference] || [string match fakeram* $reference]} {
    continue
  }
  set name [get_full_name $cell]
  set unit block
  if {[regexp {^u_transform\.g_unit\[([0-9]+)\]} $name -> index]} {
    set unit "unit $index"
  }
  foreach scope [lsort -unique [list $unit block]] {
    dict incr counts "$scope all"
    if {[string match *_ASAP7_75t_SL $reference]} {
      dict incr counts "$scope slvt"
    }
  }
}
foreach scope {{unit 0} {unit 1} block} {
  set all [dict get $counts "$scope all"]
  set slvt [expr {[dict exists $counts "$scope slvt"] ? [dict get $counts "$scope slvt"] : 0}]
  puts $out [format "slvt\t%s\tshare\t%d\t%.2f\t%d\t\t" $scope $all [expr {100.0 * $slvt / $all}] $slvt]
  puts [format "risks: SLVT %-8s %5d of %6d logic instances, %.2f%%" $scope $slvt $all [expr {100.0 * $slvt / $all}]]
}
close $out
