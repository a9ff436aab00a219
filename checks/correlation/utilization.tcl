read_db $::env(BFR_ODB)

# target and keep-out from the flow settings
source [file join [file dirname [info script]] .. flow_settings.tcl]
set settings [flow_settings $::env(BFR_CONFIG)]
set target [dict get $settings BFR_UTILIZATION]
set keepout [dict get $settings BFR_KEEPOUT]

# the outline is fixed from this figure, so the routed design must land within a point of the target either way
set tolerance 1.0

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

# cells, taps and macros, without fill and decap
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr left_out
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# keep-out at the northeast corner of the die, as far as it lies inside the core
set keepout_x [expr {max([$core xMin], [$die xMax] - round($keepout * $dbu))}]
set keepout_y [expr {max([$core yMin], [$die yMax] - round($keepout * $dbu))}]
set keepout_area [expr {double(max(0, [$core xMax] - $keepout_x)) * max(0, [$core yMax] - $keepout_y) / $dbu / $dbu}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $keepout_area}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set pass [expr {abs($utilization - $target) <= $tolerance}]

set lines [list \
  "Utilization of the routed design (make utilization)" \
  "" \
  "Database: $::env(BFR_ODB)" \
  "" \
  [format "%-34s %10.1f um2" "standard cells" $cell_area] \
  [format "%-34s %10.1f um2" "tap cells" $tap_area] \
  [format "%-34s %10.1f um2" "macros" $macro_area] \
  [format "%-34s %10d" "fill and decap cells left out" $left_out] \
  [format "%-34s %10.1f um2" "core" [expr {$core_area + $keepout_area}]] \
  [format "%-34s %10.1f um2" "keep-out inside the core" $keepout_area] \
  [format "%-34s %10.2f %%" "utilization" $utilization] \
  [format "%-34s %10s" "target" "$target +/- $tolerance %"] \
  "" \
  "result: [expr {$pass ? "pass" : "MISS"}]"]
set channel [open $::env(BFR_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {!$pass} {
  exit 1
}
