# Hold of one stage database, timed with the corners of BFR_CORNERS loaded in one session: "slow fast"
# as every layout stage loads them, or "fast" or "slow" alone as sign-off times them. For each corner
# loaded, each endpoint's worst hold slack with the flow's crosstalk aim and on plain tables, and the
# first instance of a cell of BFR_PATH_CELLS that its worst hold path passes through.
#
# The session stops with an error when a library of a loaded corner cannot be read, when a library of
# another corner is loaded, when an instance has no library cell, or when the design holds no
# instance of BFR_PATH_CELLS.

set corners $::env(BFR_CORNERS)
set suffixes {slow SS fast FF}
if {[llength $corners] == 0 || [llength [lsort -unique $corners]] != [llength $corners]} {
  error "corner_hold: BFR_CORNERS must name slow, fast or both once: $corners"
}
foreach corner $corners {
  if {![dict exists $suffixes $corner]} {
    error "corner_hold: unknown corner $corner"
  }
}
set lib_dir $::env(BFR_LIB_DIR)

# the libraries of each corner, as the flow reads them
define_corners {*}$corners
set families {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach corner $corners {
  set suffix [dict get $suffixes $corner]
  foreach vt {LVT RVT SLVT} {
    foreach {family issue} $families {
      set files [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${suffix}_nldm_${issue}.lib*]
      if {[llength $files] != 1} {
        error "corner_hold: [llength $files] files for the $family $vt library at $suffix in $lib_dir"
      }
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  foreach macro {fakeram7_128x64 fakeram_256x64} {
    if {![file exists $lib_dir/$macro.lib]} {
      error "corner_hold: no $macro.lib in $lib_dir"
    }
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# the standard-cell libraries loaded, counted by corner
dict for {corner suffix} $suffixes {
  set count [llength [get_libs -quiet asap7sc7p5t_*_${suffix}_*]]
  set wanted [expr {$corner in $corners ? 15 : 0}]
  if {$count != $wanted} {
    error "corner_hold: $count standard-cell libraries at $suffix loaded, $wanted expected"
  }
  puts "corner_hold: $count standard-cell libraries at $suffix"
}

read_db $::env(BFR_ODB)
set unlinked 0
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] eq ""} {
    incr unlinked
  }
}
if {$unlinked > 0} {
  error "corner_hold: $unlinked instances have no library cell"
}

set ::clock_tree_built 1
source $::env(BFR_SDC)
source $::env(BFR_LAYER_RC)

# wires of the stage, as checks/stage_hold.tcl estimates them
set stage $::env(BFR_STAGE)
switch $stage {
  cts {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  route {
    set_routing_layers -signal M2-M7
    global_route
    estimate_parasitics -global_routing
  }
  final {
    read_spef $::env(BFR_SPEF)
  }
  default {
    error "corner_hold: unknown stage $stage"
  }
}

# the instances of the listed cells
set listed [dict create]
foreach name $::env(BFR_PATH_CELLS) {
  foreach cell [get_cells -quiet -filter "ref_name == $name" *] {
    dict set listed [get_full_name $cell] $name
  }
}
if {[dict size $listed] == 0} {
  error "corner_hold: no instance of $::env(BFR_PATH_CELLS)"
}
puts "corner_hold: [dict size $listed] instances of $::env(BFR_PATH_CELLS)"

# each endpoint's worst hold slack at a corner, with the listed instance on that path, or -
proc hold_paths {corner listed} {
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
      error "corner_hold: no slack at $endpoint at $corner: $slack"
    }
    if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} {
      continue
    }
    set through -
    foreach point [get_property $path_end points] {
      set instance [file dirname [get_full_name [get_property $point pin]]]
      if {[dict exists $listed $instance]} {
        set through $instance
        break
      }
    }
    dict set worst $endpoint [list $slack $through]
  }
  if {[dict size $worst] == 0} {
    error "corner_hold: no hold path at the $corner corner"
  }
  return $worst
}

# the flow's own timing, with the crosstalk aim of its floorplan hook, then plain tables
set order {}
foreach corner {fast slow} {
  if {$corner in $corners} {
    lappend order $corner
  }
}
set tables [dict create]
source $::env(TOOL_AIM_TCL)
foreach corner $order {
  dict set tables flow_$corner [hold_paths $corner $listed]
}
source $::env(TOOL_PLAIN_TCL)
foreach corner $order {
  dict set tables plain_$corner [hold_paths $corner $listed]
}

# one row an endpoint: slack in ps and the listed instance of each table, none where it has no path
set endpoints [lsort -unique [concat {*}[lmap {name table} $tables {dict keys $table}]]]
set channel [open $::env(BFR_OUT) w]
set header [list endpoint]
dict for {name table} $tables {
  lappend header ${name}_ps ${name}_cell
}
puts $channel [join $header \t]
foreach endpoint $endpoints {
  set row [list $endpoint]
  dict for {name table} $tables {
    if {[dict exists $table $endpoint]} {
      lassign [dict get $table $endpoint] slack through
      lappend row [format %.2f $slack] $through
    } else {
      lappend row none none
    }
  }
  puts $channel [join $row \t]
}
close $channel
puts "corner_hold: $stage with $corners loaded, [llength $endpoints] endpoints into $::env(BFR_OUT)"
dict for {name table} $tables {
  set slacks [lmap {endpoint entry} $table {lindex $entry 0}]
  set through [llength [lsearch -all -not -exact [lmap {endpoint entry} $table {lindex $entry 1}] -]]
  puts [format "corner_hold: %s worst hold %.2f ps, %d worst paths through a listed instance" \
    $name [tcl::mathfunc::min {*}$slacks] $through]
}
