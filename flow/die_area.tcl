# die outline from the synthesized netlist
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set cell_area 0.0
set macro_area 0.0
set flops 0
set macro_pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr macro_pins
      }
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr flops
    }
  }
}

# growth ahead of the routed design
set scan_area_per_flop 0.073
set hold_buffers_per_pin 5
set hold_buffer_area [expr {0.054 * 3 * 0.27}]
# The first routed pass grew the scan netlist by 4.8% in the tree, hold buffers and repair.
set tree_and_repair 0.05
set utilization [expr {$::env(BFR_UTILIZATION) / 100.0}]
set aspect $::env(BFR_ASPECT)
set margin $::env(BFR_CORE_MARGIN)
set keepout $::env(BFR_KEEPOUT)
set tap_area [expr {0.108 * 0.27}]
set tap_pitch 25.0

set scan_area [expr {$flops * $scan_area_per_flop}]
set hold_area [expr {$macro_pins * $hold_buffers_per_pin * $hold_buffer_area}]
set grown_area [expr {($cell_area + $scan_area + $hold_area) * (1 + $tree_and_repair)}]

# die height from the core that the cells, taps and macros need; taps follow the die, so iterate
set height 144.0
for {set pass 0} {$pass < 5} {incr pass} {
  set width [expr {$aspect * $height}]
  set rows [expr {($height - 2 * $margin) / 0.27}]
  set taps [expr {$rows * (ceil(($width - 2 * $margin) / $tap_pitch) + 2)}]
  set needed [expr {($grown_area + $taps * $tap_area + $macro_area) / $utilization + pow($keepout - $margin, 2)}]
  # (aspect*h - 2m)(h - 2m) = needed
  set a $aspect
  set b [expr {-2 * $margin * ($aspect + 1)}]
  set c [expr {4 * $margin * $margin - $needed}]
  set height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
}

# snap to the placement grid: 10 sites across, 2 rows up
set grid_x 0.54
set grid_y 0.54
set height [expr {ceil($height / $grid_y) * $grid_y}]
puts "die_area: height [format %.2f $height] um from the netlist"

set width [expr {ceil($aspect * $height / $grid_x) * $grid_x}]

# a fixed outline wins over the estimate
if {[info exists ::env(BFR_DIE_HEIGHT)] && $::env(BFR_DIE_HEIGHT) ne ""} {
  set height $::env(BFR_DIE_HEIGHT)
  set width $::env(BFR_DIE_WIDTH)
  puts "die_area: [format %.2f $width] x [format %.2f $height] um as fixed"
}
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - pow($keepout - $margin, 2)}]

puts "die_area: synthesized cells [format %.1f $cell_area] um2, $flops flip-flops, macros [format %.1f $macro_area] um2"
puts "die_area: scan $flops x $scan_area_per_flop = [format %.1f $scan_area] um2"
puts "die_area: hold buffers $macro_pins macro inputs x $hold_buffers_per_pin x [format %.3f $hold_buffer_area] = [format %.1f $hold_area] um2"
puts "die_area: tree and repair [expr {int($tree_and_repair * 100)}]%, cells at routing [format %.1f $grown_area] um2"
puts "die_area: taps [format %.0f $taps] x [format %.4f $tap_area] = [format %.1f [expr {$taps * $tap_area}]] um2"
puts "die_area: core less keep-out [format %.1f $core_area] um2"
puts "die_area: die [format %.2f $width] x [format %.2f $height] um (first estimate 216 x 144)"
puts "die_area: utilization at routing [format %.1f [expr {100 * ($grown_area + $taps * $tap_area + $macro_area) / $core_area}]]%,\
  now [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]%"

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
