# eight chains, stitched by location after the first global placement
set block [ord::get_db_block]

# root clock of a register, traced back through clock gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan_stitch: no clock port behind [[$iterm getInst] getName]"
}

# the clock gate whose branch clocks a register, or none for a register on the free tree
proc clock_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# serpentine through bands of one column, upward or downward
proc serpentine {items band upward} {
  set bands {}
  foreach item $items {
    dict lappend bands [expr {int([lindex $item 2] / $band)}] $item
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  set ascending 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {!$ascending} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set ascending [expr {!$ascending}]
  }
  return $order
}

# A link between registers of two clock branches meets hold only by the skew between them, and most
# hold buffers of the chains sat on such links. So the registers behind one clock gate stay together,
# the gates' groups in a serpentine of their centres and each group in a serpentine of its own.
proc gated_order {items band upward} {
  set groups {}
  foreach item $items {
    dict lappend groups [lindex $item 3] $item
  }
  set centres {}
  dict for {gate members} $groups {
    set x 0.0
    set y 0.0
    foreach item $members {
      set x [expr {$x + [lindex $item 1]}]
      set y [expr {$y + [lindex $item 2]}]
    }
    lappend centres [list $gate [expr {int($x / [llength $members])}] [expr {int($y / [llength $members])}]]
  }
  set order {}
  foreach centre [serpentine $centres [expr {4 * $band}] $upward] {
    lappend order {*}[serpentine [dict get $groups [lindex $centre 0]] $band $upward]
  }
  return $order
}

# scan flip-flops by clock domain, with reg_clk and the gated branches under core_clk
set domains {}
set second_stage {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set root [clock_root [$inst findITerm CLK]]
  # A synchronizer's first stage is followed by its own second stage, so that its output
  # reaches no other flip-flop and never ends a chain.
  if {[regexp {^(.*_sync)\.stage2(.*)$} $name -> sync bit]} {
    dict set second_stage ${sync}.stage1$bit $inst
    continue
  }
  dict lappend domains $root [list $inst {*}[location $inst] [clock_gate [$inst findITerm CLK]]]
}

# Chains 0 to 6 take core_clk and chain 7 mac_clk, the split that the constraints give their ports.
set shares {core_clk 7 mac_clk 1}
foreach root [dict keys $domains] {
  if {![dict exists $shares $root]} {
    error "scan_stitch: flip-flops on $root, which has no chain"
  }
}

set band [ord::microns_to_dbu 4.32]
set chains {}
foreach root [dict keys $shares] {
  set items [lsort -integer -index 1 [dict get $domains $root]]
  set share [dict get $shares $root]
  set size [expr {int(ceil(double([llength $items]) / $share))}]

  # a column per chain, up its west half and back down its east half to the south pins
  for {set column 0} {$column < $share} {incr column} {
    set members [lrange $items [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat [gated_order [lrange $members 0 [expr {$half - 1}]] $band 1] \
      [gated_order [lrange $members $half end] $band 0]]

    set insts {}
    foreach item $order {
      set inst [lindex $item 0]
      lappend insts $inst
      if {[dict exists $second_stage [$inst getName]]} {
        lappend insts [dict get $second_stage [$inst getName]]
        dict unset second_stage [$inst getName]
      }
    }
    lappend chains [list $root $insts]
  }
}
if {[dict size $second_stage]} {
  error "scan_stitch: second stages without their first: [dict keys $second_stage]"
}

# stitching from scan_in through each QN to the next SI and on to scan_out
set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
set summary [open $::env(RESULTS_DIR)/scan_chain_summary.tsv w]
puts $report "chain\tposition\tinstance\tclock"
puts $summary "chain\tclock\tlength\tscan_in\tscan_out\tpolarity"
set index 0
foreach chain $chains {
  lassign $chain root insts
  if {[string match *stage1* [[lindex $insts end] getName]]} {
    set insts [linsert [lrange $insts 0 end-2] end [lindex $insts end] [lindex $insts end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set position 0
  foreach inst $insts {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $net
    set net [[$inst findITerm QN] getNet]
    puts $report "$index\t$position\t[string map {\\ {}} [$inst getName]]\t$root"
    incr position
  }

  # the scan output loses its tie cell and takes the last flip-flop
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[string match TIELO* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    $scan_out disconnect
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net

  # every SDFH stage inverts, so an odd chain returns the complement of what was shifted in
  set polarity [expr {[llength $insts] % 2 ? "inverted" : "true"}]
  puts $summary "$index\t$root\t[llength $insts]\tscan_in\[$index\]\tscan_out\[$index\]\t$polarity"
  puts "scan_stitch: chain $index on $root, [llength $insts] flip-flops, $polarity"
  incr index
}
close $report
close $summary
