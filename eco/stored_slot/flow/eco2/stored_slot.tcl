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

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the pins of an existing net: its driver and loads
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

# a flip-flop's D pin moves to a new net, and its old net becomes a gate input
proc take_d {name} {
  set iterm [[inst $name] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  return $old
}

# the inverted or true copies of a register, from its QN net and the buffers and inverters behind it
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

# the copy of a register of the given polarity whose driver lies nearest a point, or empty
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

# nets of release 1.2 that the new logic reads
set near_core [centre [inst {u_regs.pending_profile_stored$_DFF_P_}]]
set near_regs [centre [inst {u_regs.irq_report$_SDFF_PP0_}]]
set near_read [centre [inst {u_regs.axil_rdata[8]$_DFFE_PP_}]]
set store_n [signal {u_transform.u_xform_ctrl.release_valid$_SDFF_PP0_} 1 $near_core]
# The register's QN already runs to its loads in the register block at the slew limit, so the new
# gates take the event from a spare inverter on the true copy.
set pending [signal {u_regs.pending_profile_stored$_DFF_P_} 0 $near_regs]
set read_ready_n [signal {u_regs.read_ready$_SDFF_PP0_} 1 $near_read]
set read_ready [signal {u_regs.read_ready$_SDFF_PP0_} 0 $near_read]
set reg_reset_n [signal {u_reset_ctrl.reg_rst_n$_DFF_P_} 0 $near_regs]
foreach bit {0 1} {
  set slot($bit) [signal "u_transform.u_xform_ctrl.active_slot\[$bit\]\$_DFFE_PP_" 0 $near_core]
}
foreach {name value} [list store_n $store_n pending $pending read_ready_n $read_ready_n reg_reset_n $reg_reset_n \
  slot_0 $slot(0) slot_1 $slot(1)] {
  if {$value eq {}} {
    error "eco2: no net for $name"
  }
}
foreach bit {2 3 4 5 6 7} {
  set address($bit) [port_net "axil_araddr\[$bit\]"]
}
set arvalid [port_net axil_arvalid]
set data8 [take_d {u_regs.axil_rdata[8]$_DFFE_PP_}]
set data9 [take_d {u_regs.axil_rdata[9]$_DFFE_PP_}]

# The new logic, as cells of a kind with inputs a, b and c, each an existing net or a new one (n:NAME).
# Weight 3 marks the read path from the address ports, which arrives half a reg_clk period late.
set cells {}
proc cell {name type weight args} {
  lappend ::cells [list $name $type $weight $args]
}
set new_flops {pending_slot_0 pending_slot_1 stored_slot_0 stored_slot_1}

# read data: STORED_SLOT in STATUS 9:8, version 0x03 in ID 15:8 (bit 9 is set already)
# select = accepted read with address bits 7:4 zero; D9 |= select & STATUS & slot 1;
# D8 |= select & (ID | STATUS & slot 0)
cell read_data9 inv 3 a n:read_data9_n
cell read_data9_n aoi21 3 a n:read_select b n:read_term9 c $data9
cell read_data8 inv 3 a n:read_data8_n
cell read_data8_n aoi21 3 a n:read_select b n:read_term8 c $data8
cell read_select nor2 3 a n:read_high_n b n:read_accept_n
cell read_term9 nor2 3 a n:read_low_n b n:stored_slot_1_n
cell read_term8 oai21 3 a n:read_low_n b n:stored_slot_0_n c n:read_low_some
cell read_high_n nand2 3 a n:read_high_67 b n:read_high_45
cell read_high_67 nor2 3 a $address(7) b $address(6)
cell read_high_45 nor2 3 a $address(5) b $address(4)
cell read_accept_n nand2 3 a $arvalid b [expr {$read_ready eq {} ? "n:read_ready" : $read_ready}]
if {$read_ready eq {}} {
  cell read_ready inv 1 a $read_ready_n
}
cell read_low_n nand2 3 a $address(3) b $address(2)
cell read_low_some inv 3 a n:read_low_zero
cell read_low_zero nor2 3 a $address(3) b $address(2)

# register side: loaded with the pending event, cleared by a register reset
# D = AOI21(pending_n & held_n | reset | pending & slot_n), the last two terms from one OAI21
cell pending_n inv 1 a $pending
foreach bit {0 1} {
  cell stored_d_$bit aoi21 1 a n:pending_n b n:stored_slot_${bit}_n c n:stored_clear_$bit
  cell stored_clear_$bit oai21 1 a n:pending_n b n:stored_source_$bit c $reg_reset_n
  cell stored_source_$bit inv 1 a n:pending_slot_${bit}_n
}

# core side: the slot is taken in the cycle of the store event and held
# D = store ? slot : held, from AOI21 (store_n & held_n | store & slot_n)
foreach bit {0 1} {
  cell pending_d_$bit aoi21 1 a $store_n b n:pending_slot_${bit}_n c n:pending_take_$bit
  cell pending_take_$bit nor2 1 a $store_n b $slot($bit)
}

# new flip-flops on the clock leaf and scan enable of a neighbour in the register block
set flops {
  pending_slot_0 {u_regs.pending_slot[0]$_DFFE_PP_}   {u_regs.pending_profile_stored$_DFF_P_}
  pending_slot_1 {u_regs.pending_slot[1]$_DFFE_PP_}   {u_regs.pending_profile_stored$_DFF_P_}
  stored_slot_0  {u_regs.stored_slot[0]$_SDFFE_PP0P_} {u_regs.irq_report$_SDFF_PP0_}
  stored_slot_1  {u_regs.stored_slot[1]$_SDFFE_PP0P_} {u_regs.irq_report$_SDFF_PP0_}
}
# Any leaf of the neighbour's branch serves, and the one nearest the chosen spare is taken. A leaf
# stretched to a spare about 40 um away broke the clock slew limit at TT (63.8 ps against 60), so a
# spare flop more than 20 um from every leaf pin of its branch is not taken.
set clock_reach [expr {20 * $dbu}]
foreach {key register neighbour} $flops {
  regexp {^(\w+)_slot_(\d)$} $key -> side bit
  set leaf [[pin_net $neighbour CLK] getName]
  if {![regexp {^clknet_leaf_\d+_(.*)$} $leaf -> branch]} {
    error "eco2: $neighbour is clocked by $leaf, which is no leaf of the tree"
  }
  if {![info exists leaves($branch)]} {
    set leaves($branch) {}
    set points_of(leaves:$branch) {}
    foreach net [$block getNets] {
      if {[regexp "^clknet_leaf_\\d+_$branch\$" [$net getName]] && ![upper_wire $net]} {
        lappend leaves($branch) $net
        lappend points_of(leaves:$branch) {*}[net_points $net]
      }
    }
    puts "eco2: [llength $leaves($branch)] leaves of the branch of $leaf without wire above $top_layer"
  }
  cell $key flop 1 d n:${side}_d_$bit clock leaves:$branch
}

# Spares are chosen for the whole logic at once: each cell first takes the free spare that adds the
# least weighted wire to what is placed, then moves and swaps go on while they shorten it.
# Wire is the half perimeter of each new net, and the distance from a cell to the nearest pin of
# each existing net that it reads. A gate may stand in for another kind with inputs tied together,
# at a small price, so that scarce kinds near the register block go to the read path.
set options {
  nor2  {nor2 {A a B b} aoi21 {A1 a A2 a B b}}
  nand2 {nand2 {A a B b} oai21 {A1 a A2 a B b}}
  inv   {inv {A a} nand2 {A a B a} nor2 {A a B a}}
  aoi21 {aoi21 {A1 a A2 b B c}}
  oai21 {oai21 {A1 a A2 b B c}}
  flop  {flop {}}
}
set stand_in_price [expr {3 * $dbu}]

set spare_kind {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g\d+_\d+[a-z]?_([a-z]+\d*)(?:_\d)?$} [$inst getName] -> kind] && $kind ni {tiehi tielo}} {
    dict set spare_kind $inst $kind
    set spare_at($inst) [centre $inst]
  }
}

# nets of the new logic: driver and loads by cell, and the existing pins that they drive
set sinks [dict create n:read_data8 [list [centre [inst {u_regs.axil_rdata[8]$_DFFE_PP_}]]] \
  n:read_data9 [list [centre [inst {u_regs.axil_rdata[9]$_DFFE_PP_}]]]]
set members {}
set reads {}
set weight {}
set type {}
foreach entry $cells {
  lassign $entry name kind cell_weight inputs
  dict set type $name $kind
  dict set weight $name $cell_weight
  set output [expr {$kind eq "flop" ? "n:${name}_n" : "n:$name"}]
  dict lappend members $output $name
  foreach {pin value} $inputs {
    if {[string match n:* $value]} {
      dict lappend members $value $name
    } else {
      dict lappend reads $name $value
      if {![info exists points_of($value)]} {
        set points_of($value) [net_points $value]
      }
    }
  }
}
set cell_nets {}
dict for {net names} $members {
  set net_weight 1
  foreach name $names {
    set net_weight [expr {max($net_weight, [dict get $weight $name])}]
  }
  dict set net_weight_of $net $net_weight
  foreach name [lsort -unique $names] {
    dict lappend cell_nets $name $net
  }
}

proc half_perimeter {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# cost of the terms that touch the given cells, with the spares as now assigned
proc local_cost {names} {
  set total 0
  set nets {}
  foreach name $names {
    if {![info exists ::placed($name)]} {
      continue
    }
    lassign $::spare_at($::placed($name)) x y
    foreach net [dict get $::cell_nets $name] {
      dict set nets $net 1
    }
    if {[dict exists $::reads $name]} {
      foreach net [dict get $::reads $name] {
        set factor [expr {[string match leaves:* $net] ? 10 : 1}]
        set nearest {}
        foreach point $::points_of($net) {
          set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
          if {$nearest eq {} || $distance < $nearest} {
            set nearest $distance
          }
        }
        set total [expr {$total + $factor * [dict get $::weight $name] * $nearest}]
        if {$factor > 1 && $nearest > $::clock_reach} {
          set total [expr {$total + 1000 * $::dbu * $::dbu}]
        }
      }
    }
    if {$::physical($name) ne [lindex [dict get $::options [dict get $::type $name]] 0]} {
      set total [expr {$total + $::stand_in_price}]
    }
  }
  dict for {net flag} $nets {
    set points [expr {[dict exists $::sinks $net] ? [dict get $::sinks $net] : {}}]
    foreach member [dict get $::members $net] {
      if {[info exists ::placed($member)]} {
        lappend points $::spare_at($::placed($member))
      }
    }
    if {[llength $points] > 1} {
      set total [expr {$total + [dict get $::net_weight_of $net] * [half_perimeter $points]}]
    }
  }
  return $total
}

proc assign {name inst} {
  set ::placed($name) $inst
  set ::physical($name) [dict get $::spare_kind $inst]
  set ::holder($inst) $name
}
proc release {name} {
  unset ::holder($::placed($name))
  unset ::placed($name)
}
proc allowed {name inst} {
  dict exists [dict get $::options [dict get $::type $name]] [dict get $::spare_kind $inst]
}

foreach entry $cells {
  set name [lindex $entry 0]
  set best {}
  dict for {inst kind} $spare_kind {
    if {[info exists holder($inst)] || ![allowed $name $inst]} {
      continue
    }
    assign $name $inst
    set cost [local_cost [list $name]]
    release $name
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $inst]
    }
  }
  if {$best eq {}} {
    error "eco2: no free spare for $name"
  }
  assign $name [lindex $best 1]
}
set names [lmap entry $cells {lindex $entry 0}]
set start_cost [local_cost $names]

for {set pass 1} {$pass <= 20} {incr pass} {
  set gained 0
  foreach name $names {
    set here $placed($name)
    set was [local_cost [list $name]]
    set best {}
    dict for {inst kind} $spare_kind {
      if {[info exists holder($inst)] || ![allowed $name $inst]} {
        continue
      }
      release $name
      assign $name $inst
      set cost [local_cost [list $name]]
      if {$cost < $was && ($best eq {} || $cost < [lindex $best 0])} {
        set best [list $cost $inst]
      }
    }
    release $name
    assign $name [expr {$best eq {} ? $here : [lindex $best 1]}]
    if {$best ne {}} {
      incr gained
    }
  }
  foreach first $names {
    foreach second $names {
      if {$first eq $second} {
        continue
      }
      set one $placed($first)
      set two $placed($second)
      if {![allowed $first $two] || ![allowed $second $one]} {
        continue
      }
      set was [local_cost [list $first $second]]
      release $first
      release $second
      assign $first $two
      assign $second $one
      if {[local_cost [list $first $second]] < $was} {
        incr gained
      } else {
        release $first
        release $second
        assign $first $one
        assign $second $two
      }
    }
  }
  if {!$gained} {
    break
  }
}
puts [format "eco2: spares chosen in %d passes, weighted wire %.1f um from %.1f um at the first choice" \
  $pass [expr {[local_cost $names] / double($dbu)}] [expr {$start_cost / double($dbu)}]]

# the cells as chosen: dont_touch off, ties cut, and each pin on its net
set made {}
foreach entry $cells {
  lassign $entry name kind
  set output [expr {$kind eq "flop" ? "n:${name}_n" : "n:$name"}]
  dict set made $output [odb::dbNet_create $block "u_regs.eco2_[string range $output 2 end]"]
}
proc net_of {value} {
  expr {[string match n:* $value] ? [dict get $::made $value] : $value}
}
set new_flop {}
set gates {}
foreach entry $cells {
  lassign $entry name kind cell_weight inputs
  set inst $placed($name)
  set pins [dict get [dict get $options $kind] $physical($name)]
  if {$kind eq "flop"} {
    set register [lindex $flops [expr {[lsearch -exact $flops $name] + 1}]]
    set neighbour [lindex $flops [expr {[lsearch -exact $flops $name] + 2}]]
    foreach pin {CLK SE D SI} {
      free_input $inst $pin
    }
    lassign $spare_at($inst) x y
    set best {}
    foreach net $leaves([string range [dict get $inputs clock] 7 end]) {
      foreach point [net_points $net] {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $net]
        }
      }
    }
    [$inst findITerm CLK] connect [lindex $best 1]
    [$inst findITerm SE] connect [pin_net $neighbour SE]
    [$inst findITerm D] connect [net_of [dict get $inputs d]]
    [$inst findITerm QN] connect [dict get $made n:${name}_n]
    dict set new_flop $name [list $inst [dict get $made n:${name}_n] $register $neighbour]
    puts [format "eco2: %s serves %s on %s, %.1f um from its nearest pin" [$inst getName] $register \
      [[lindex $best 1] getName] [expr {[lindex $best 0] / double($dbu)}]]
    continue
  }
  $inst setDoNotTouch 0
  foreach {pin letter} $pins {
    [free_input $inst $pin] connect [net_of [dict get $inputs $letter]]
  }
  [$inst findITerm Y] connect [dict get $made n:$name]
  lappend gates [list $name $inst]
  if {$physical($name) ne $kind} {
    puts "eco2: [$inst getName] stands in for $kind $name"
  }
}
[[inst {u_regs.axil_rdata[8]$_DFFE_PP_}] findITerm D] connect [dict get $made n:read_data8]
[[inst {u_regs.axil_rdata[9]$_DFFE_PP_}] findITerm D] connect [dict get $made n:read_data9]
set cells $gates

proc flop_qn {key} {
  lindex [dict get $::new_flop $key] 1
}
proc flop_inst {key} {
  lindex [dict get $::new_flop $key] 0
}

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
