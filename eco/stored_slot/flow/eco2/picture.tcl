# shapes for the ECO's picture: macros, cells, spares free and used, and the nets routed again
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(BFR_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set used {}
foreach line [lrange [split [string trim [read [open $::env(BFR_USED)]]] \n] 1 end] {
  dict set used [lindex [split $line \t] 0] 1
}

set out [open $::env(BFR_OUT) w]
proc shape {kind box} {
  puts $::out [format "%s %.3f %.3f %.3f %.3f" $kind {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {expr {double($value) / $::dbu}}]]
}
shape die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    shape macro [$inst getBBox]
  } elseif {[string match spare_* [$inst getName]]} {
    shape [expr {[dict exists $used [$inst getName]] ? "used" : "spare"}] [$inst getBBox]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
    shape cell [$inst getBBox]
  }
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach name [split [string trim [read [open $::env(BFR_CHANGED)]]] \n] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      shape wire [$shape getBox]
    }
  }
}
close $out
