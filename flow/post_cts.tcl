# SRAM clocks on the register tree
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_trunk {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  set registers 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
              && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lappend leaves [list $net [[$driver getInst] getLocation]]
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net that feeds the nearest leaf
# buffer, so that it is clocked with the registers without loading their leaf.
set index 0
foreach pair $::sram_clocks {
  lassign $pair name root_name
  set inst [$block findInst $name]
  set root [$block findNet $root_name]
  set pin [[$inst findITerm clk] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best NULL
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net location
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {($best eq "NULL" || $distance < $best_distance) && [clock_trunk $net] eq $root} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "post_cts: no leaf of $root_name near $name"
  }
  set leaf_buffer [[net_driver $best] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "post_cts: $name on its own [[$leaf_buffer getMaster] getName] from [$feed getName], beside [$best getName]"
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Port delays read before the tree count from the ideal clock edge, and a later delay with a reference
# pin stands beside them instead of replacing them, so they are removed before the constraints are read again.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}

set ::clock_tree_built 1
source $::env(BFR_SDC_FILE)

repair_timing_helper
detailed_placement
