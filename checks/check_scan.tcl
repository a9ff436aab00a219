# scan chains of a placed or routed design against the chain list written when they were stitched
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
set misses 0
set lines {}

proc result {name ok text} {
  global lines misses
  lappend lines [format "%-16s %-4s %s" $name [expr {$ok ? "pass" : "MISS"}] $text]
  if {!$ok} {
    incr misses
  }
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# port behind a clock pin, through the tree's buffers and inverters and the clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      break
    }
    set inst [$iterm getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return none
}

# scan path back from a net to the flip-flop or port that drives it, through buffers and inverters
proc scan_source {net inversions_name} {
  upvar $inversions_name inversions
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return [list none ""]
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    # repair may put a clock inverter of the kit on a scan path, which is a plain inverter there
    if {[string match INV* $master] || [string match CKINVDC* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return [list none $master]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none loop]
}

# chain list
set expected {}
set channel [open $::env(BFR_CHAINS) r]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] chain position name clock
  dict lappend expected $chain $name
}
close $channel
set summary {}
set channel [open $::env(BFR_CHAIN_SUMMARY) r]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] chain clock length scan_in scan_out polarity
  dict set summary $chain [list $clock $length $polarity]
}
close $channel

# spares that an ECO uses as registers, listed by cell in the first column
set used_spares {}
set used_path [expr {[info exists ::env(BFR_USED_SPARES)] ? $::env(BFR_USED_SPARES) : ""}]
if {$used_path ne ""} {
  set channel [open $used_path r]
  gets $channel header
  if {[lindex [split $header \t] 0] ne "cell"} {
    error "check_scan: $used_path has no header with a first column cell"
  }
  while {[gets $channel line] >= 0} {
    set name [lindex [split $line \t] 0]
    if {$name eq ""} {
      continue
    }
    set inst [$block findInst $name]
    if {![string match spare_* $name] || $inst eq "NULL"} {
      error "check_scan: $name of $used_path is no spare cell of the design"
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set used_spares $name "on no chain"
    }
  }
  close $channel
}

# Spare flip-flops (spare_*) join no chain by design, so they are left out of the count by name,
# each with its clock tied low; any other unchained flip-flop is a miss. Used spares are counted
# as ordinary flip-flops.
set flops 0
set spares 0
set live_spares {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![string match spare_* [$inst getName]] || [dict exists $used_spares [$inst getName]]} {
    incr flops
    continue
  }
  incr spares
  set clock [[$inst findITerm CLK] getNet]
  set source [expr {$clock eq "NULL" ? "NULL" : [driver $clock]}]
  if {$source eq "NULL" || ![string match TIELO* [[[$source getInst] getMaster] getName]]} {
    lappend live_spares [$inst getName]
  }
}

# each chain traced back from its scan output
set on_chain 0
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set inversions 0
  set order {}
  set clocks {}
  set fault ""
  lassign [scan_source [$scan_out getNet] inversions] kind source
  set off_clock {}
  lassign [dict get $summary $chain] clock length polarity
  while {$kind eq "flop"} {
    set name [string map {\\ {}} [$source getName]]
    set order [linsert $order 0 $name]
    set root [clock_root [[$source findITerm CLK] getNet]]
    dict incr clocks $root
    if {$root ne $clock} {
      lappend off_clock "$name ($root)"
    }
    if {[dict exists $used_spares $name]} {
      dict set used_spares $name [expr {$root eq $clock ? "" : "clock $root on chain $chain"}]
    }
    if {[llength $order] > $flops} {
      set fault "loop"
      break
    }
    incr inversions
    lassign [scan_source [[$source findITerm SI] getNet] inversions] kind source
  }
  if {$fault eq "" && ($kind ne "port" || $source ne "scan_in\[$chain\]")} {
    set fault "starts at $kind $source"
  }
  incr on_chain [llength $order]
  set measured [expr {$inversions % 2 ? "inverted" : "true"}]
  set last [lindex $order end]

  set ok [expr {$fault eq "" && [dict keys $clocks] eq [list $clock] && [llength $order] == $length
    && $measured eq $polarity && $order eq [dict get $expected $chain]
    && ![regexp {_sync\.stage1} $last]}]
  result chain_$chain $ok [format "%d flip-flops on %s, %s; %s%s" [llength $order] [join [dict keys $clocks] /] $measured \
    [expr {$fault eq "" ? "ends on $last" : $fault}] \
    [expr {[llength $off_clock] ? "; not on $clock: [join [lrange $off_clock 0 9] {, }]" : ""}]]
}
result all_flops [expr {$on_chain == $flops}] "$on_chain of $flops scan flip-flops on a chain"
result spare_flops [expr {![llength $live_spares]}] [expr {[llength $live_spares]
  ? "spare flip-flops with a clock not tied low: [join [lrange $live_spares 0 9]]"
  : "$spares spare flip-flops (spare_*) left out, clock tied low and on no chain"}]

# each used spare on a chain and clocked from that chain's clock port
if {$used_path ne ""} {
  set stray_used {}
  dict for {name fault} $used_spares {
    if {$fault ne ""} {
      lappend stray_used "$name ($fault)"
    }
  }
  result used_spares [expr {![llength $stray_used]}] [expr {[llength $stray_used]
    ? "used spare flip-flops off a chain or its clock: [join $stray_used {, }]"
    : "[dict size $used_spares] used spare flip-flops of $used_path on a chain and its clock, counted with the others"}]
}

set channel [open $::env(BFR_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$misses} {
  puts "check_scan: $misses misses"
  exit 1
}
puts "check_scan: every chain as listed"
