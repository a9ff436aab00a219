# Every signal pin keeps release 1.1's layer, place and size, read from the outline and pins of that
# release, so that the SoC floorplan does not change. place_pins then has nothing left to move.
# In another outline, a pin keeps its offset from the corner at the south-west end of its edge.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set channel [open $::env(BFR_PINS_DEF)]
set text [read $channel]
close $channel
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} {
  error "pins: no PINS section in $::env(BFR_PINS_DEF)"
}
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> pins_width pins_height]} {
  error "pins: no die area from the origin in $::env(BFR_PINS_DEF)"
}
set die [$block getDieArea]
set shift_x [expr {[$die xMax] - $pins_width}]
set shift_y [expr {[$die yMax] - $pins_height}]

set placed 0
foreach entry [regexp -all -inline {\- \S+ \+ NET [^;]*;} $pins] {
  if {![regexp {^- (\S+) \+ NET} $entry -> name] || [regexp {USE (POWER|GROUND)} $entry]} {
    continue
  }
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $entry \
        -> layer x_min y_min x_max y_max x y]} {
    error "pins: unread pin entry for $name"
  }
  if {$x_min != -$x_max || $y_min != -$y_max} {
    error "pins: the shape of $name is not centred on its place"
  }
  set name [string map {\\ {}} $name]
  if {$x + $x_max >= $pins_width} {
    incr x $shift_x
  }
  if {$y + $y_max >= $pins_height} {
    incr y $shift_y
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size [list [expr {2.0 * $x_max / $dbu}] [expr {2.0 * $y_max / $dbu}]]
  incr placed
}

set signal_ports [llength [lsearch -all -inline -not -regexp [lmap term [$block getBTerms] { $term getSigType }] {POWER|GROUND}]]
if {$placed != $signal_ports} {
  error "pins: $placed pins placed from $::env(BFR_PINS_DEF), the design has $signal_ports signal ports"
}
puts "pins: $placed pins placed as in $::env(BFR_PINS_DEF)"
