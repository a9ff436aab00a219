# outlines of the cells by unit and the clock nets' driver-to-load lines, for the pictures
source [file join [file dirname [info script]] design.tcl]

proc um {value} {
  return [format %.3f [expr {$value / $::microns}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The unit is the first part of the RTL name; cells that the flow added have none.
set units {
  front_end {u_fb_ingress.* u_unpack.* u_angle_decode.*}
  phase_aligner {u_phase_align.*}
  corner_turn {u_transform.u_corner_turn.*}
  butterfly_0 {u_transform.g_unit?0?.*}
  butterfly_1 {u_transform.g_unit?1?.*}
  transform_control {u_transform.u_xform_ctrl.* u_transform.u_profile_store.*}
  egress {u_transform.u_pc_egress.*}
  registers {u_regs.* u_reset_ctrl.*}
}

set shapes [open $::env(BFR_OUT_DIR)/cells.tsv w]
set die [$block getDieArea]
puts $shapes "die\t[um [$die xMin]]\t[um [$die yMin]]\t[um [$die xMax]]\t[um [$die yMax]]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $shapes "blockage\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set kind added
  if {[$master isBlock]} {
    set kind macro
  } else {
    dict for {unit patterns} $units {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set kind $unit
          break
        }
      }
      if {$kind ne "added"} {
        break
      }
    }
  }
  set box [$inst getBBox]
  puts $shapes "$kind\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
}
close $shapes

# clock nets: one line from the driver to each load; the FIFO's entry gates are on mac_clk
set lines [open $::env(BFR_OUT_DIR)/clock.tsv w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set name [$net getName]
  if {[string match *mac_clk* $name] || [string match *u_fb_ingress* $name]} {
    set clock mac_clk
  } elseif {[string match clknet_*core_clk $name] || [string match sram_clock* $name] || $name eq "core_clk"} {
    set clock core_clk
  } else {
    set clock gated
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [centre [$iterm getInst]]
    } else {
      lappend loads [centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set driver [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  if {$driver eq ""} {
    continue
  }
  foreach load $loads {
    puts $lines "$clock\t[join $driver \t]\t[join $load \t]"
  }
}
close $lines
