set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# keep-out for the process and thermal monitor at the northeast corner
set keepout [ord::microns_to_dbu $::env(BFR_KEEPOUT)]
set keepout_x [expr {[$die xMax] - $keepout}]
set keepout_y [expr {[$die yMax] - $keepout}]
set blockage [odb::dbBlockage_create $block $keepout_x $keepout_y [$die xMax] [$die yMax]]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_x $keepout_y [$die xMax] [$die yMax]
}

# rows are cut out of the keep-out, so rails and taps stop at its edge
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set site_width [$site getWidth]
  set sites [expr {($keepout_x - [lindex $origin 0]) / $site_width}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
  }
}

source [file join [file dirname [info script]] scan_swap.tcl]

if {[info exists ::env(TOOL_FLOORPLAN_TCL)]} {
  source $::env(TOOL_FLOORPLAN_TCL)
}
