# ECO 2 on release 1.2's routed database: STATUS.STORED_SLOT and ID version 0x03, from spare cells
set out $::env(BFR_OUT)
read_db $::env(BFR_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# instances by their names as the netlist writes them
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

proc inst {name} {
  if {![dict exists $::by_name $name]} {
    error "eco2: no instance $name"
  }
  dict get $::by_name $name
}

proc pin_net {name pin} {
  set net [[[inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco2: $name/$pin is not connected"
  }
  return $net
}

proc microns {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

# connections of every signal net, to find the nets that the edit changes
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set before [net_pins]

# an input port's signal, after its input buffer where the layout gave it one
proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
      return [[[$load getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# spare cells by group and kind
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g\d+_\d+[a-z]?)_(\w+?)(?:_\d)?$} [$inst getName] -> group kind]} {
    dict lappend spares $kind $inst
  }
}
set used {}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the point that a new cell serves: the mean of the driver and loads it joins
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [centre [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [$box xMin] [$box yMin]]
  }
  return $points
}

proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    lassign $point px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# nearest free spare of a kind to a point
proc take_spare {kind point} {
  lassign $point x y
  set best {}
  foreach inst [dict get $::spares $kind] {
    if {[dict exists $::used [$inst getName]]} {
      continue
    }
    lassign [centre $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq {}} {
    error "eco2: no free spare $kind"
  }
  set inst [lindex $best 1]
  dict set ::used [$inst getName] 1
  return $inst
}

# a cut tie: the spare's input leaves its group's tie net
# The tie nets are dont_touch as well, so each is opened for the cut alone and closed again.
proc free_input {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
  }
  return $iterm
}

# a gate from a spare: kind, output net name, then input pins and nets
set cells {}
proc gate {name kind args} {
  set points {}
  foreach {pin net} $args {
    lappend points {*}[net_points $net]
  }
  set inst [take_spare $kind [mean $points]]
  $inst setDoNotTouch 0
  set output [odb::dbNet_create $::block "u_regs.eco2_$name"]
  foreach {pin net} $args {
    [free_input $inst $pin] connect $net
  }
  [$inst findITerm Y] connect $output
  lappend ::cells [list $name $inst]
  return $output
}

# a flip-flop's D pin moves to a new net, and its old net becomes a gate input
proc take_d {name} {
  set iterm [[inst $name] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  return $old
}

# the inverted or true copy of a register nearest to its loads' mean, from its QN net and the
# buffers and inverters behind it; empty if there is none of that polarity
proc copy_of {name inverted} {
  set queue [list [pin_net $name QN] 1]
  set found {}
  for {set depth 0} {$depth < 6 && [llength $queue]} {incr depth} {
    set next {}
    foreach {net polarity} $queue {
      if {$polarity == $inverted} {
        lappend found $net
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[string match BUF* $master]} {
          lappend next [[$cell findITerm Y] getNet] $polarity
        } elseif {[string match INV* $master]} {
          lappend next [[$cell findITerm Y] getNet] [expr {!$polarity}]
        }
      }
    }
    set queue $next
  }
  return $found
}

# a net with wire above the ECO's top routing layer is not tapped, since routing it again would
# change the upper masks
lassign [split $::env(BFR_ROUTE_LAYERS) -] bottom_layer top_layer
set top_level [[[$db getTech] findLayer $top_layer] getRoutingLevel]
proc upper_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > $::top_level} {
      return 1
    }
  }
  return 0
}

proc signal {name inverted near} {
  set best {}
  lassign $near x y
  foreach net [copy_of $name $inverted] {
    if {[upper_wire $net]} {
      puts "eco2: net [$net getName] of $name has wire above $::top_layer and is not tapped"
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $net]
        }
      }
    }
  }
  if {$best eq {}} {
    return {}
  }
  puts "eco2: [expr {$inverted ? "inverse" : "value"}] of $name from net [[lindex $best 1] getName]"
  return [lindex $best 1]
}

# new flip-flops: spare scan flops on the clock leaf of a neighbour in the register block, and
# beside it in its scan chain
set flops {
  pending_slot_0 {u_regs.pending_slot[0]$_DFFE_PP_}           {u_regs.pending_profile_stored$_DFF_P_}
  pending_slot_1 {u_regs.pending_slot[1]$_DFFE_PP_}           {u_regs.pending_profile_stored$_DFF_P_}
  stored_slot_0  {u_regs.stored_slot[0]$_SDFFE_PP0P_}         {u_regs.irq_report$_SDFF_PP0_}
  stored_slot_1  {u_regs.stored_slot[1]$_SDFFE_PP0P_}         {u_regs.irq_report$_SDFF_PP0_}
}
set new_flop {}
foreach {key register neighbour} $flops {
  set points [list [centre [inst $neighbour]]]
  set inst [take_spare flop [mean $points]]
  $inst setDoNotTouch 0
  foreach pin {CLK SE} {
    [free_input $inst $pin] connect [pin_net $neighbour $pin]
  }
  free_input $inst D
  free_input $inst SI
  set qn [odb::dbNet_create $block "u_regs.eco2_${key}_n"]
  [$inst findITerm QN] connect $qn
  dict set new_flop $key [list $inst $qn $register $neighbour]
  puts "eco2: [$inst getName] serves $register on [[pin_net $neighbour CLK] getName]"
}
proc flop_qn {key} {
  lindex [dict get $::new_flop $key] 1
}
proc flop_inst {key} {
  lindex [dict get $::new_flop $key] 0
}

# nets of release 1.2 that the new logic reads
set near_core [centre [inst {u_regs.pending_profile_stored$_DFF_P_}]]
set near_regs [centre [inst {u_regs.irq_report$_SDFF_PP0_}]]
set near_read [centre [inst {u_regs.axil_rdata[8]$_DFFE_PP_}]]
set store_n [signal {u_transform.u_xform_ctrl.release_valid$_SDFF_PP0_} 1 $near_core]
# The register's QN already runs to its loads in the register block at the slew limit, so the new
# gates take the event from a spare inverter on the true copy.
set pending [signal {u_regs.pending_profile_stored$_DFF_P_} 0 $near_regs]
if {$pending eq {}} {
  error "eco2: no true copy of u_regs.pending_profile_stored"
}
set read_ready_n [signal {u_regs.read_ready$_SDFF_PP0_} 1 $near_read]
set reg_reset_n [signal {u_reset_ctrl.reg_rst_n$_DFF_P_} 0 $near_regs]
foreach bit {2 3 4 5 6 7} {
  set address($bit) [port_net "axil_araddr\[$bit\]"]
}
set arvalid [port_net axil_arvalid]

# active slot of the store, true polarity, from the layout or a spare inverter
foreach bit {0 1} {
  set register "u_transform.u_xform_ctrl.active_slot\[$bit\]\$_DFFE_PP_"
  set slot($bit) [signal $register 0 $near_core]
  if {$slot($bit) eq {}} {
    set slot($bit) [gate active_slot_$bit inv A [pin_net $register QN]]
  }
}
if {$reg_reset_n eq {}} {
  set reg_reset_n [gate reg_reset_n inv A [pin_net {u_reset_ctrl.reg_rst_n$_DFF_P_} QN]]
}

# core side: the slot is taken in the cycle of the store event and held
# D = store ? slot : held, from AOI21 (store_n & held_n | store & slot_n)
foreach bit {0 1} {
  set take [gate pending_take_$bit nor2 A $store_n B $slot($bit)]
  set d [gate pending_d_$bit aoi21 A1 $store_n A2 [flop_qn pending_slot_$bit] B $take]
  [[flop_inst pending_slot_$bit] findITerm D] connect $d
}

set pending_n [gate pending_n inv A $pending]

# register side: loaded with the pending event, cleared by a register reset
# D = AOI21(pending_n & held_n | reset | pending & slot_n), the last two terms from one OAI21
foreach bit {0 1} {
  set slot_value [gate stored_source_$bit inv A [flop_qn pending_slot_$bit]]
  set clear [gate stored_clear_$bit oai21 A1 $pending_n A2 $slot_value B $reg_reset_n]
  set d [gate stored_d_$bit aoi21 A1 $pending_n A2 [flop_qn stored_slot_$bit] B $clear]
  [[flop_inst stored_slot_$bit] findITerm D] connect $d
}

# read selects of ID and STATUS, each including the read's acceptance
set high_01 [gate read_high_01 nor2 A $address(7) B $address(6)]
set high_23 [gate read_high_23 nor2 A $address(5) B $address(4)]
set high_n [gate read_high_n nand2 A $high_01 B $high_23]
set ready_low [gate read_ready_low nor2 A $high_n B $read_ready_n]
set accept_n [gate read_accept_n nand2 A $ready_low B $arvalid]
set status_low_n [gate read_status_low_n nand2 A $address(3) B $address(2)]
set select_status [gate select_status nor2 A $accept_n B $status_low_n]
set id_low [gate read_id_low nor2 A $address(3) B $address(2)]
set id_low_n [gate read_id_low_n inv A $id_low]
set select_id [gate select_id nor2 A $accept_n B $id_low_n]

# read data: STORED_SLOT in STATUS 9:8, version 0x03 in ID 15:8 (bit 9 is set already)
set stored_0 [gate stored_value_0 inv A [flop_qn stored_slot_0]]
set stored_1 [gate stored_value_1 inv A [flop_qn stored_slot_1]]
set data8 [take_d {u_regs.axil_rdata[8]$_DFFE_PP_}]
set data9 [take_d {u_regs.axil_rdata[9]$_DFFE_PP_}]
set new8_n [gate read_data8_new_n aoi21 A1 $select_status A2 $stored_0 B $select_id]
set old8_n [gate read_data8_old_n inv A $data8]
[[inst {u_regs.axil_rdata[8]$_DFFE_PP_}] findITerm D] connect [gate read_data8 nand2 A $new8_n B $old8_n]
set new9_n [gate read_data9_new_n nand2 A $select_status B $stored_1]
set old9_n [gate read_data9_old_n inv A $data9]
[[inst {u_regs.axil_rdata[9]$_DFFE_PP_}] findITerm D] connect [gate read_data9 nand2 A $new9_n B $old9_n]

# scan: the new flops follow their neighbour in its chain, in the order of the table above
set chains [split [string trim [read [open $::env(BFR_START_CHAINS)]]] \n]
set header [lindex $chains 0]
set rows [lrange $chains 1 end]
proc row_field {row index} {
  lindex [split $row \t] $index
}
set previous {}
foreach {key register neighbour} $flops {
  set after [expr {[dict exists $previous $neighbour] ? [dict get $previous $neighbour] : $neighbour}]
  set at [lsearch -exact -index 2 [lmap row $rows {split $row \t}] $after]
  if {$at < 0} {
    error "eco2: $after is on no chain"
  }
  set chain [row_field [lindex $rows $at] 0]
  set clock [row_field [lindex $rows $at] 3]
  if {$at + 1 >= [llength $rows] || [row_field [lindex $rows [expr {$at + 1}]] 0] ne $chain} {
    error "eco2: $after ends chain $chain"
  }
  set next_si [[inst [row_field [lindex $rows [expr {$at + 1}]] 2]] findITerm SI]
  set link [$next_si getNet]
  $next_si disconnect
  $next_si connect [flop_qn $key]
  [[flop_inst $key] findITerm SI] connect $link
  set name [string map {\\ {}} [[flop_inst $key] getName]]
  set rows [linsert $rows [expr {$at + 1}] [join [list $chain 0 $name $clock] \t]]
  dict set previous $neighbour $name
  puts "eco2: $name follows $after on chain $chain"
}

# chain table and summary, renumbered; each stage inverts, so a chain of odd length inverts
set channel [open $out/scan_chains.tsv w]
puts $channel $header
set lengths {}
set clocks {}
foreach row $rows {
  lassign [split $row \t] chain position name clock
  set position [expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}]
  puts $channel "$chain\t$position\t$name\t$clock"
  dict set lengths $chain [expr {$position + 1}]
  dict set clocks $chain $clock
}
close $channel
set summary [open $out/scan_chain_summary.tsv w]
puts $summary "chain\tclock\tlength\tscan_in\tscan_out\tpolarity"
dict for {chain length} $lengths {
  set polarity [expr {$length % 2 ? "inverted" : "true"}]
  puts $summary "$chain\t[dict get $clocks $chain]\t$length\tscan_in\[$chain\]\tscan_out\[$chain\]\t$polarity"
}
close $summary

# spares used, by group
set channel [open $out/spares_used.tsv w]
puts $channel "cell\tmaster\tx\ty\tfunction"
dict for {key value} $new_flop {
  lassign $value inst qn register
  lassign [$inst getLocation] x y
  puts $channel "[$inst getName]\t[[$inst getMaster] getName]\t[microns $x]\t[microns $y]\t$register"
}
foreach cell $cells {
  lassign $cell name inst
  lassign [$inst getLocation] x y
  puts $channel "[$inst getName]\t[[$inst getMaster] getName]\t[microns $x]\t[microns $y]\tu_regs.eco2_$name"
}
close $channel
puts "eco2: [dict size $new_flop] spare flops and [llength $cells] spare gates used"

# nets whose connections changed lose their wires, and only they are routed again
set changed {}
dict for {name pins} [net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
set upper {}
foreach name $changed {
  if {[upper_wire [$block findNet $name]]} {
    lappend upper $name
  }
}
if {[llength $upper]} {
  error "eco2: changed nets with wire above $top_layer: [join $upper]"
}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set channel [open $out/changed_nets.txt w]
puts $channel [join [lsort $changed] \n]
close $channel
puts "eco2: [llength $changed] nets change their connections"

# dont_touch marks, which a DEF does not carry, for the database read back after routing
set channel [open $out/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $channel "inst\t[$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $channel "net\t[$net getName]"
  }
}
close $channel

write_db $out/eco2_edit.odb
write_def $out/eco2_edit.def
