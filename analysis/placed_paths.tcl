# the paths that the floorplan lengthens, timed on the placed design with its placed wires
source [file join [file dirname [info script]] .. checks stage_design.tcl]

proc cells_of {patterns} {
  set cells {}
  foreach pattern $patterns {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} {
      error "placed_paths: no cell matches $pattern"
    }
    lappend cells {*}$found
  }
  return $cells
}

# slack in ps, whichever unit the path end gives
proc slack_ps {path_end} {
  set slack [$path_end slack]
  expr {abs($slack) < 1e-3 ? $slack * 1e12 : $slack}
}

proc location {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# path length: the Manhattan steps from cell to cell along the worst path
proc path_length {path_end} {
  set length 0.0
  set last {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set here [location $pin]
    if {$last ne {}} {
      set length [expr {$length + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    }
    set last $here
  }
  ord::dbu_to_microns [expr {round($length)}]
}

set out [open $::env(BFR_OUT) w]
puts $out "group\tendpoints\tworst_slack_ps\tpath_length_um\tlongest_of_worst_100_um\tstartpoint\tendpoint"
foreach {group from to} {
  corner_turn_read u_transform.u_corner_turn.* {u_transform.u_xform_ctrl.* u_transform.g_unit*}
  broadcast u_transform.u_xform_ctrl.* u_transform.g_unit*
  profile_replay u_transform.u_profile_store.* {u_transform.u_xform_ctrl.* u_transform.u_pc_egress.*}
  egress_feed u_transform.u_xform_ctrl.* u_transform.u_pc_egress.*
} {
  set ends [find_timing_paths -from [cells_of $from] -to [cells_of $to] -path_delay max \
    -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $ends]} {
    error "placed_paths: no path from $from to $to"
  }
  set worst [lindex $ends 0]
  set longest 0.0
  foreach end $ends {
    set longest [expr {max($longest, [path_length $end])}]
  }
  set start [get_full_name [[lindex [[$worst path] pins] 0] instance]]
  set endpoint [get_full_name [[$worst path] pin]]
  puts $out [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%s\t%s" $group [llength $ends] [slack_ps $worst] [path_length $worst] $longest $start $endpoint]
  puts [format "placed_paths: %-16s worst %7.1f ps over %6.1f um, longest of the worst %d: %6.1f um" \
    $group [slack_ps $worst] [path_length $worst] [llength $ends] $longest]
}
close $out
