# every flip-flop becomes the scan flip-flop of its drive; the chains are stitched after placement
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan_swap: no master $name"
  }
  return $master
}

set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN?x([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|ASYNC)} $master_name]} {
      error "scan_swap: [$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set scan_master [find_master SDFHx${drive}_ASAP7_75t_$vt]

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]

  foreach pin {CLK D} {
    [$scan_inst findITerm $pin] connect [dict get $connections $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable

  if {[dict exists $connections QN]} {
    set output [dict get $connections QN]
    [$scan_inst findITerm QN] connect $output
  } else {
    # DFFHQx4 gives Q, and SDFH only QN, so an inverter restores the stored polarity.
    set output [odb::dbNet_create $block ${name}_qn]
    [$scan_inst findITerm QN] connect $output
    set inverter [odb::dbInst_create $block [find_master INVx2_ASAP7_75t_$vt] ${name}_q_inv]
    [$inverter findITerm A] connect $output
    [$inverter findITerm Y] connect [dict get $connections Q]
    incr inverted
  }

  # until the chains are stitched each scan input loops back to its own flip-flop
  [$scan_inst findITerm SI] connect $output
  incr swapped
}

puts "scan_swap: $swapped flip-flops swapped, $inverted with an output inverter"
