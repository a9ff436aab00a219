# ECO 1 on the routed release 1.0 database: the report interrupt
set out $::env(BFR_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# both corners of the flow, as the layout stages read them
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${suffix}_nldm_2*.lib*] {
      read_liberty -corner $corner $library
    }
  }
  foreach macro {fakeram7_128x64 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $::env(BFR_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(BFR_DONT_USE)
source $::env(BFR_LAYER_RC)
set_routing_layers -signal M2-M7 -clock M2-M7

proc step {name} {
  puts "eco1: step $name"
  write_db $::env(BFR_OUT)/eco1_$name.odb
}

# instances by their names as the netlist writes them
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

proc inst {name} {
  if {![dict exists $::by_name $name]} {
    error "eco1: no instance $name"
  }
  dict get $::by_name $name
}

proc pin_net {name pin} {
  set net [[[inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: $name/$pin is not connected"
  }
  return $net
}

# an input port's signal, after its input buffer where the layout gave it one
proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    set master [[$load getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      return [[[$load getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# every placed instance is held where it is
set held {}
foreach inst [$block getInsts] {
  dict set held [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# region beside the register block
# It spans the register block's interrupt, control and event flip-flops, which the new flip-flops join,
# with a micron around them. Only fill and decap inside it are removed.
set xs {}
set ys {}
foreach pattern {u_regs.irq* u_regs.ctrl* u_regs.pending_*} {
  dict for {name inst} $by_name {
    if {[string match $pattern $name]} {
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
}
set margin [expr {1 * $dbu}]
set region [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
lassign $region region_x0 region_y0 region_x1 region_y1
puts [format "eco1: region eco1_report_irq from (%.3f, %.3f) to (%.3f, %.3f) um" \
  [expr {$region_x0 / double($dbu)}] [expr {$region_y0 / double($dbu)}] [expr {$region_x1 / double($dbu)}] [expr {$region_y1 / double($dbu)}]]

set removed {}
set fill_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match FILLER* $master] && ![string match DECAP* $master]} {
    continue
  }
  dict set fill_masters $master 1
  set box [$inst getBBox]
  if {[$box xMin] >= $region_x0 && [$box xMax] <= $region_x1 && [$box yMin] >= $region_y0 && [$box yMax] <= $region_y1} {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
puts "eco1: [llength $removed] fill and decap cells removed from the region"
set channel [open $out/removed_fill.txt w]
puts $channel [join $removed \n]
close $channel
step 1_region

# global routes follow every net that the edits below touch
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set before [net_pins]
global_route -start_incremental

# nets of release 1.0 that the new logic reads
set read_address {}
set write_address {}
foreach bit {2 3 4 5 6 7} {
  dict set read_address $bit [port_net "axil_araddr\[$bit\]"]
  dict set write_address $bit [port_net "axil_awaddr\[$bit\]"]
}
set arvalid [port_net axil_arvalid]
set awvalid [port_net axil_awvalid]
set wvalid [port_net axil_wvalid]
set wdata2 [port_net "axil_wdata\[2\]"]
set wdata3 [port_net "axil_wdata\[3\]"]

# a register's signal of the given polarity, from the copy that the layout buffered nearest the region
# The core reset's flip-flop drives a long net far from the region: tapped there, its extra wire cost
# 120 ps on a path through the reset, so each signal is taken from its buffer tree where it is closest.
set center_x [expr {($region_x0 + $region_x1) / 2}]
set center_y [expr {($region_y0 + $region_y1) / 2}]

proc distance {net} {
  set best {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend best [expr {abs($x - $::center_x) + abs($y - $::center_y)}]
  }
  tcl::mathfunc::min {*}$best
}

proc copy_near {name inverted} {
  set queue [list [pin_net $name QN] 1]
  set best {}
  for {set depth 0} {$depth < 8 && [llength $queue]} {incr depth} {
    set next {}
    foreach {net polarity} $queue {
      if {$polarity == $inverted} {
        lappend best [list [distance $net] $net]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend next [[$inst findITerm Y] getNet] $polarity
        } elseif {[string match INV* $master]} {
          lappend next [[$inst findITerm Y] getNet] [expr {!$polarity}]
        }
      }
    }
    set queue $next
  }
  set net [lindex [lsort -real -index 0 $best] 0 1]
  puts [format "eco1: %s taken from net %s, %.1f um from the region" $name [$net getName] \
    [expr {[distance $net] / double($::dbu)}]]
  return $net
}

# Flip-flops of the kit give only QN, so these are the inverse of each register.
set read_ready_n [copy_near {u_regs.read_ready$_SDFF_PP0_} 1]
set write_ready_n [copy_near {u_regs.write_ready$_SDFF_PP0_} 1]
set reg_reset_n_n [copy_near {u_reset_ctrl.reg_rst_n$_DFF_P_} 1]
set core_reset_n_n [copy_near {u_reset_ctrl.core_rst_n$_DFF_P_} 1]
set reg_edge_n [copy_near {u_reset_ctrl.reg_edge$_DFF_P_} 1]
set release_n [copy_near {u_transform.u_xform_ctrl.release_valid$_SDFF_PP0_} 1]

# new flip-flops, named as synthesis of the patched RTL names them
set flops {
  report      {u_regs.irq_report$_SDFF_PP0_}             {u_regs.irq_error$_SDFF_PP0_}
  enable      {u_regs.ctrl[3]$_SDFF_PP0_}                {u_regs.ctrl[2]$_SDFF_PP0_}
  pending     {u_regs.pending_profile_stored$_DFF_P_}    {u_regs.pending_replay_refused[0]$_DFF_P_}
}
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set added {}

proc place_new {inst} {
  $inst setLocation $::center_x $::center_y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
}

foreach {key name neighbour} $flops {
  set escaped [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $block $flop_master $escaped]
  place_new $inst
  dict set new_flop $key $inst
  dict set flop_neighbour $key [inst $neighbour]

  # same branch of the tree and scan enable as the neighbour
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [pin_net $neighbour $pin]
  }
  set qn [odb::dbNet_create $block "u_regs.eco1_${key}_n"]
  [$inst findITerm QN] connect $qn
  dict set flop_qn $key $qn
}

proc new_net {name} {
  odb::dbNet_create $::block "u_regs.eco1_$name"
}

# a new gate: cell, output net, then input pins and nets
proc gate {name master output args} {
  set cell [$::db findMaster ${master}_ASAP7_75t_R]
  if {$cell eq "NULL"} {
    error "eco1: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell "u_regs.eco1_cell_$name"]
  place_new $inst
  [$inst findITerm Y] connect $output
  foreach {pin net} $args {
    [$inst findITerm $pin] connect $net
  }
  return $output
}

# a flip-flop's D pin moves to a new net, and its old net becomes a gate input
proc take_d {name} {
  set iterm [[inst $name] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  return $old
}

proc drive_d {inst net} {
  [$inst findITerm D] connect $net
}

# read selects of ID, CTRL and IRQ_STATUS
set high_read [gate read_high OR4x1 [new_net read_high] A [dict get $read_address 7] B [dict get $read_address 6] \
  C [dict get $read_address 5] D [dict get $read_address 3]]
set read_low [gate read_low NOR2x1 [new_net read_low] A $read_ready_n B $high_read]
set read_none [gate read_none NAND2x1 [new_net read_none] A $arvalid B $read_low]
set address2_n [gate read_address2_n INVx1 [new_net read_address2_n] A [dict get $read_address 2]]
set address4_n [gate read_address4_n INVx1 [new_net read_address4_n] A [dict get $read_address 4]]
set select_id [gate select_id NOR3x1 [new_net select_id] A $read_none B [dict get $read_address 4] C [dict get $read_address 2]]
set select_id_n [gate select_id_n OR3x1 [new_net select_id_n] A $read_none B [dict get $read_address 4] C [dict get $read_address 2]]
set select_ctrl [gate select_ctrl NOR3x1 [new_net select_ctrl] A $read_none B [dict get $read_address 4] C $address2_n]
set select_irq [gate select_irq NOR3x1 [new_net select_irq] A $read_none B $address4_n C [dict get $read_address 2]]

# register values of the new flip-flops
set report [gate report INVx1 [new_net report] A [dict get $flop_qn report]]
set enable [gate enable INVx1 [new_net enable] A [dict get $flop_qn enable]]
set pending [gate pending INVx1 [new_net pending] A [dict get $flop_qn pending]]

# read data: REPORT in IRQ_STATUS, REPORT_IRQ_EN in CTRL, version 0x02 in ID
set data2 [take_d {u_regs.axil_rdata[2]$_DFFE_PP_}]
set data3 [take_d {u_regs.axil_rdata[3]$_DFFE_PP_}]
set data8 [take_d {u_regs.axil_rdata[8]$_DFFE_PP_}]
set data9 [take_d {u_regs.axil_rdata[9]$_DFFE_PP_}]
drive_d [inst {u_regs.axil_rdata[2]$_DFFE_PP_}] [gate read_data2 AO21x1 [new_net read_data2] A1 $select_irq A2 $report B $data2]
drive_d [inst {u_regs.axil_rdata[3]$_DFFE_PP_}] [gate read_data3 AO21x1 [new_net read_data3] A1 $select_ctrl A2 $enable B $data3]
drive_d [inst {u_regs.axil_rdata[8]$_DFFE_PP_}] [gate read_data8 AND2x2 [new_net read_data8] A $data8 B $select_id_n]
drive_d [inst {u_regs.axil_rdata[9]$_DFFE_PP_}] [gate read_data9 OR2x2 [new_net read_data9] A $data9 B $select_id]

# write selects of CTRL and IRQ_STATUS
set high_write [gate write_high OR4x1 [new_net write_high] A [dict get $write_address 7] B [dict get $write_address 6] \
  C [dict get $write_address 5] D [dict get $write_address 3]]
set write_low [gate write_low NOR2x1 [new_net write_low] A $write_ready_n B $high_write]
set write_none [gate write_none NAND3x1 [new_net write_none] A $awvalid B $wvalid C $write_low]
set write_address2_n [gate write_address2_n INVx1 [new_net write_address2_n] A [dict get $write_address 2]]
set write_address4_n [gate write_address4_n INVx1 [new_net write_address4_n] A [dict get $write_address 4]]
set write_ctrl [gate write_ctrl NOR3x1 [new_net write_ctrl] A $write_none B [dict get $write_address 4] C $write_address2_n]
set write_irq [gate write_irq NOR3x1 [new_net write_irq] A $write_none B $write_address4_n C [dict get $write_address 2]]
set write_ctrl_n [gate write_ctrl_n INVx1 [new_net write_ctrl_n] A $write_ctrl]
set reg_reset_n [gate reg_reset_n INVx1 [new_net reg_reset_n] A $reg_reset_n_n]

# REPORT_IRQ_EN: written through CTRL, cleared in a register reset
set enable_next [gate enable_next AO22x1 [new_net enable_next] A1 $write_ctrl A2 $wdata3 B1 $write_ctrl_n B2 $enable]
drive_d [dict get $new_flop enable] [gate enable_d AND2x2 [new_net enable_d] A $enable_next B $reg_reset_n]

# REPORT: set by the pending store event, cleared by a write of one, the event winning
set keep [gate report_keep NAND2x1 [new_net report_keep] A $write_irq B $wdata2]
set report_next [gate report_next AO21x1 [new_net report_next] A1 $report A2 $keep B $pending]
set report_d [gate report_d AND2x2 [new_net report_d] A $report_next B $reg_reset_n]
drive_d [dict get $new_flop report] $report_d

# irq gains the term REPORT and REPORT_IRQ_EN
set irq_old [take_d {u_regs.irq$_SDFF_PP0_}]
drive_d [inst {u_regs.irq$_SDFF_PP0_}] [gate irq_d AO21x1 [new_net irq_d] A1 $report_d A2 $enable_next B $irq_old]

# store event held in the core domain until a reg_clk edge takes it
set stored [gate stored NOR2x1 [new_net stored] A $release_n B $core_reset_n_n]
drive_d [dict get $new_flop pending] [gate pending_d AO21x1 [new_net pending_d] A1 $reg_edge_n A2 $pending B $stored]

puts "eco1: [llength $added] cells added, of them [dict size $new_flop] flip-flops"
step 2_logic

# scan: each new flip-flop follows its neighbour in the neighbour's chain
set chains [split [string trim [read [open $::env(BFR_START_CHAINS)]]] \n]
set header [lindex $chains 0]
set rows [lrange $chains 1 end]
dict for {key inst} $new_flop {
  set neighbour [dict get $flop_neighbour $key]
  set neighbour_name [string map {\\ {}} [$neighbour getName]]
  set at -1
  for {set index 0} {$index < [llength $rows]} {incr index} {
    if {[lindex [split [lindex $rows $index] \t] 2] eq $neighbour_name} {
      set at $index
      break
    }
  }
  if {$at < 0} {
    error "eco1: $neighbour_name is on no chain"
  }
  lassign [split [lindex $rows $at] \t] chain position name clock

  # the next stage's scan input, or the chain's scan output
  set next_si NULL
  if {$at + 1 < [llength $rows] && [lindex [split [lindex $rows [expr {$at + 1}]] \t] 0] eq $chain} {
    set next_si [[inst [lindex [split [lindex $rows [expr {$at + 1}]] \t] 2]] findITerm SI]
    set link [$next_si getNet]
    $next_si disconnect
    $next_si connect [dict get $flop_qn $key]
  } else {
    error "eco1: $neighbour_name ends chain $chain"
  }
  [$inst findITerm SI] connect $link
  set rows [linsert $rows [expr {$at + 1}] [join [list $chain 0 [string map {\\ {}} [$inst getName]] $clock] \t]]
  puts "eco1: [$inst getName] follows $neighbour_name on chain $chain"
}

# chain table and summary, renumbered
set report_channel [open $out/scan_chains.tsv w]
puts $report_channel $header
set lengths {}
set clocks {}
foreach row $rows {
  lassign [split $row \t] chain position name clock
  set position [expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}]
  puts $report_channel "$chain\t$position\t$name\t$clock"
  dict set lengths $chain [expr {$position + 1}]
  dict set clocks $chain $clock
}
close $report_channel
set summary [open $out/scan_chain_summary.tsv w]
puts $summary "chain\tclock\tlength\tscan_in\tscan_out\tpolarity"
dict for {chain length} $lengths {
  set polarity [expr {$length % 2 ? "inverted" : "true"}]
  puts $summary "$chain\t[dict get $clocks $chain]\t$length\tscan_in\[$chain\]\tscan_out\[$chain\]\t$polarity"
}
close $summary
step 3_scan

# the new cells take free sites of the region, every other cell locked
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
proc check_region {} {
  foreach inst $::added {
    set box [$inst getBBox]
    if {[$box xMin] < $::region_x0 || [$box xMax] > $::region_x1 || [$box yMin] < $::region_y0 || [$box yMax] > $::region_y1} {
      error "eco1: [$inst getName] was placed outside the region"
    }
  }
}
check_region
step 4_placed

# incremental routing of the touched nets alone
set rerouted {}
proc route_touched {before} {
  set count 0
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$::block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set ::rerouted $name 1
      incr count
    }
  }
  puts "eco1: $count nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(BFR_OUT)/eco1_drc.rpt -droute_end_iter 64 -verbose 1
}
route_touched $before
step 5_routed

# timing of the whole design at both corners, on extracted wires
# The flow's constraints leave scan_en and test_mode free, so functional and shift paths are both timed.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(BFR_SDC)
define_process_corner -ext_model_index 0 X
proc extract_corners {name} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(BFR_OUT)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(BFR_OUT)/$name.spef
  }
}
proc worst {} {
  list [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]
}
proc report_worst {label} {
  lassign [worst] setup hold_slow hold_fast
  puts [format "eco1: %s, setup %.2f ps at slow, hold %.2f ps at slow and %.2f ps at fast" $label $setup $hold_slow $hold_fast]
  report_tns -digits 2
  return [expr {$setup >= 0 && $hold_slow >= 0 && $hold_fast >= 0}]
}

extract_corners eco1_routed
set met [report_worst "after routing"]
report_checks -path_delay min -corner fast -group_path_count 20 -format end -digits 2
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 2

# repair of every failing endpoint, then routing of what the repair touched
for {set round 1} {!$met && $round <= 3} {incr round} {
  set before [net_pins]
  set count_before [llength [$block getInsts]]
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -skip_pin_swap
  repair_timing -hold -hold_margin 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED" && [lsearch -exact $added $inst] < 0} {
      lappend added $inst
    }
  }
  detailed_placement
  check_region
  route_touched $before
  extract_corners eco1_repair$round
  set met [report_worst "after repair round $round"]
  puts "eco1: repair round $round added [expr {[llength [$block getInsts]] - $count_before}] cells"
  step 6_repair$round
}

# the region filled again
filler_placement -prefix ECO1_FILL_ [dict keys $fill_masters]
global_connect
check_placement

# release 1.0's cells keep their placement status
foreach inst [$block getInsts] {
  if {[dict exists $held [$inst getName]]} {
    $inst setPlacementStatus [dict get $held [$inst getName]]
  }
}
set refilled 0
foreach inst [$block getInsts] {
  if {[string match ECO1_FILL_* [$inst getName]]} {
    incr refilled
  }
}
puts "eco1: $refilled fill and decap cells placed in the region"
puts "eco1: [llength $added] logic cells added in all, [dict size $rerouted] nets routed again"
set channel [open $out/rerouted_nets.txt w]
puts $channel [join [lsort [dict keys $rerouted]] \n]
close $channel

# figures as sign-off reads them, on plain tables
source $::env(TOOL_PLAIN_TCL)
extract_corners eco1_final
report_worst "final"
write_db $out/6_1_fill.odb
