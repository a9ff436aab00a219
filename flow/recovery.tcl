# Leakage recovery: cells with slack to spare move to slower threshold voltages, SLVT to LVT and LVT to
# RVT, and every endpoint keeps the clock-tree stage's margin, or what it had if that was less. Cells of
# the clock network are not touched, so the tree and the macro clock schedule stay as built. The tree
# stage runs it on estimated wires; a level that sets BFR_ROUTED_RECOVERY_MARGIN runs it again on the
# routed and extracted design, where swaps between threshold voltages keep each cell's footprint and
# need no new routing.
proc threshold_counts {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc clock_cells {} {
  set cells [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} {
        set clock 1
      }
    }
    if {!$clock} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set cells [[$iterm getInst] getName] 1
      }
    }
  }
  return $cells
}

proc slower_master {master} {
  set name [$master getName]
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    }
  }
  return NULL
}

proc cell_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

proc endpoint_slacks {limit} {
  set slacks [dict create]
  foreach end [find_timing_paths -path_delay max -slack_max $limit -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [[$end path] pin]]
    set slack [$end slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

proc recover_leakage {stage margin {loss {}} {reference_limit {}}} {
  set held [clock_cells]
  puts "$stage: threshold voltages before recovery [threshold_counts], [dict size $held] clock cells held"
  puts [format "$stage: before recovery, worst setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
  # endpoints already under the margin before recovery keep the slack they had (path slacks in seconds)
  set before [endpoint_slacks $margin]
  if {$loss ne ""} {
    set reference [endpoint_slacks $reference_limit]
  }

  # Cells are taken from the largest slack down, one step at a time, and a step stays only while every
  # path through the cell keeps the margin. Each step is timed on its own.
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $held [$inst getName]] || [$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED}
        || [slower_master [$inst getMaster]] eq "NULL"} {
      continue
    }
    set slack [cell_slack $inst]
    if {$slack >= $margin} {
      lappend candidates [list $inst $slack]
    }
  }

  set moved [dict create]
  set steps 0
  set refused 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate inst start
    set cell [get_cells [$inst getName]]
    set name [get_full_name $cell]
    # with a bound on the loss, a cell's worst path also keeps its slack before recovery less the bound
    set floor [expr {$loss eq "" ? $margin : max($margin, $start - $loss)}]
    while {[set slower [slower_master [$inst getMaster]]] ne "NULL" && [cell_slack $inst] >= $floor} {
      set master [[$inst getMaster] getName]
      replace_cell $cell [$slower getName]
      if {[cell_slack $inst] < $floor} {
        replace_cell $cell $master
        incr refused
        break
      }
      if {![dict exists $moved $name]} {
        dict set moved $name [list [$inst getName] $master]
      }
      incr steps
    }
  }
  set count [dict size $moved]
  puts "$stage: recovery took $steps steps on $count cells and refused $refused"

  # moves on a path that fell under the margin, or on the other loads of its nets, are taken back
  set taken_back 0
  for {set round 0} {$round < 20} {incr round} {
    set undone 0
    foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
      set endpoint [get_full_name [[$end path] pin]]
      if {[dict exists $before $endpoint] && [$end slack] >= [dict get $before $endpoint] - 0.5e-12} {
        continue
      }
      foreach pin [[$end path] pins] {
        set cells [get_cells -quiet -of_objects $pin]
        if {[get_property $pin direction] eq "output"} {
          set cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]]
        }
        foreach cell $cells {
          set name [get_full_name $cell]
          if {[dict exists $moved $name]} {
            lassign [dict get $moved $name] inst_name master_name
            replace_cell [get_cells $inst_name] $master_name
            dict unset moved $name
            incr undone
          }
        }
      }
    }
    incr taken_back $undone
    if {!$undone} {
      break
    }
  }

  # with a bound on the loss, moves on a path whose endpoint, among those under the reference limit before
  # recovery, lost more than the bound are taken back too
  if {$loss ne ""} {
    for {set round 0} {$round < 20} {incr round} {
      set undone 0
      dict for {endpoint slack} $reference {
        set pin [get_pins -quiet $endpoint]
        if {$pin eq ""} {
          set pin [get_ports $endpoint]
        }
        if {[get_property $pin slack_max] >= $slack * 1e12 - $loss - 0.5} {
          continue
        }
        foreach end [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
          foreach path_pin [[$end path] pins] {
            set cells [get_cells -quiet -of_objects $path_pin]
            if {[get_property $path_pin direction] eq "output"} {
              set cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet -of_objects $path_pin]]]
            }
            foreach cell $cells {
              set name [get_full_name $cell]
              if {[dict exists $moved $name]} {
                lassign [dict get $moved $name] inst_name master_name
                replace_cell [get_cells $inst_name] $master_name
                dict unset moved $name
                incr undone
              }
            }
          }
        }
      }
      incr taken_back $undone
      if {!$undone} {
        break
      }
    }
  }
  puts [format "$stage: recovery moved %d cells, took %d back, worst setup %.1f ps" $count $taken_back [worst_slack -max]]
  puts "$stage: threshold voltages after recovery [threshold_counts]"
  puts [format "$stage: after recovery, worst setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
}
