# every setup endpoint under BFR_SLACK_PS with switching neighbours timed, one row each
source [file join [file dirname [info script]] .. tools crosstalk.tcl]

proc unit_of {name} {
  set parts [split $name .]
  if {[llength $parts] == 1} {
    return port
  }
  set unit [lindex $parts 0]
  if {$unit eq "u_transform" && [llength $parts] > 2} {
    set unit [join [lrange $parts 0 1] .]
  }
  return $unit
}

proc pin_point {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

set limit [expr {$::env(BFR_SLACK_PS) * 1e-12}]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $limit]
if {[llength $ends] == 0} {
  error "failing paths: no endpoint under $::env(BFR_SLACK_PS) ps"
}

set table [open $::env(BFR_PATHS_OUT) w]
puts $table "endpoint\tslack_ps\tdepth\tstartpoint\tstart_unit\tend_unit\tcapture_clock"
foreach end $ends {
  set path [$end path]
  set capture [pin_point [$path pin]]

  # the path starts at the clock source: its launch is the first register, gate, macro or unclocked input
  set pins [lreverse [$path pins]]
  set first 0
  for {set i 0} {$i < [llength $pins]} {incr i} {
    set pin [lindex $pins $i]
    if {[$pin is_top_level_port]} {
      if {[get_property $pin direction] eq "input" && [llength [get_clocks -quiet [get_full_name $pin]]] == 0} {
        set first $i
        break
      }
      continue
    }
    if {[regexp {^(SDFH|DFF|DHL|ICG|fakeram)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      set first $i
      break
    }
  }
  set launch [pin_point [lindex $pins $first]]

  # cells between the launch and the capture
  set cells {}
  foreach pin [lrange $pins [expr {$first + 1}] end] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [pin_point $pin]
    if {$name ne $launch && $name ne $capture && $name ni $cells} {
      lappend cells $name
    }
  }

  set capture_clock [expr {[$end target_clk] eq "NULL" ? "none" : [get_name [$end target_clk]]}]
  puts $table [format "%s\t%.1f\t%d\t%s\t%s\t%s\t%s" [get_full_name [$path pin]] [expr {[$end slack] * 1e12}] \
    [llength $cells] $launch [unit_of $launch] [unit_of $capture] $capture_clock]
}
close $table
puts "failing paths: [llength $ends] endpoints under $::env(BFR_SLACK_PS) ps"
