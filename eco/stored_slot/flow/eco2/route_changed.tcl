# scratch session: the changed nets are routed while every other wire stays as it is
# The router may move a routed net to make way, so each held net becomes a special net, whose
# shapes it only avoids. Only the changed nets' wiring leaves this session.
set out $::env(BFR_OUT)
read_db $out/eco2_edit.odb
set block [ord::get_db_block]

set changed {}
foreach name [split [string trim [read [open $out/changed_nets.txt]]] \n] {
  dict set changed $name 1
}

set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco2: $held routed nets held as special wires, [dict size $changed] nets to route"

# the changed nets stay below M6, so that the upper masks keep their wires
set_routing_layers -signal $::env(BFR_ROUTE_LAYERS)
global_route -allow_congestion -verbose
lassign [split $::env(BFR_ROUTE_LAYERS) -] bottom top
detailed_route -no_timing -bridge_antennas -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $out/route_drc.rpt -verbose 1
write_def $out/eco2_route.def
