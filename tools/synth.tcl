# gatesyn tools/synth.tcl DESIGN_JSON SDC PLATFORM_DIR TECH_DIR OUT_DIR THREADS WIRE_LOAD VT...
lassign $argv design_json sdc_file platform_dir tech_dir out_dir threads wire_load_file
set vts [lrange $argv 7 end]
file mkdir $out_dir

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# sources from the design description, relative to its folder
set json [read_text $design_json]
if {![regexp {"top"\s*:\s*"([^"]+)"} $json -> top]} {
  error "no top in $design_json"
}
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $json -> file_list]} {
  error "no file list in $design_json"
}
set root [file dirname [file normalize $design_json]]
set sources {}
foreach {match path} [regexp -all -inline {"([^"]+)"} $file_list] {
  lappend sources [file join $root $path]
}

# libraries: slow corner of every threshold voltage, macros last
set set_names {AO INVBUF OA SEQ SIMPLE}
set libraries {}
foreach vt $vts {
  foreach set_name $set_names {
    lappend libraries {*}[glob -directory $platform_dir/lib/NLDM asap7sc7p5t_${set_name}_${vt}_SS_nldm_*.lib*]
  }
}
set macros {fakeram7_128x64 fakeram_256x64}
foreach macro $macros {
  lappend libraries $platform_dir/lib/NLDM/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}

read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  set tag [string map {VT ""} $vt]
  read_lef -library $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef -library $platform_dir/lef/$macro.lef
}

# don't-use list of the technology set-up
set dont_use {}
foreach line [split [read_text $tech_dir/dont_use.txt] \n] {
  if {[string trim $line] ne ""} {
    lappend dont_use [lindex [split $line \t] 0]
  }
}
set_dont_use $dont_use

# registers pair by name with the RTL and keep their polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# units keep their borders, so that cells can be counted by unit
set wrappers {bfr_top bfr_transform bfr_reset_ctrl bfr_sync bfr_clock_gate bfr_sram_128x64 bfr_sram_256x64
  bfr_async_fifo bfr_sincos_rom bfr_twiddle_rom bfr_cordic}
set units {}
foreach source $sources {
  foreach {match module} [regexp -all -line -inline {^\s*module\s+([A-Za-z0-9_]+)} [read_text $source]] {
    if {$module ni $wrappers} {
      lappend units $module
    }
  }
}
set_keep_hierarchy {*}$units

read_slang -sv -top $top {*}$sources
link_design $top

# instantiated clock gates stay as written, the reg_clk gate among them
set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir /opt/signoff $sdc_file

# wire load per sink and per micron, fitted to the placed block
set wire_load [dict create]
foreach line [split [read_text $wire_load_file] \n] {
  lassign [split $line \t] key value
  dict set wire_load $key $value
}
foreach key {sink per_um} {
  if {![dict exists $wire_load $key] || ![string is double -strict [dict get $wire_load $key]]} {
    error "no $key in $wire_load_file"
  }
}
set_layout_estimate -figures [list wire_per_sink [dict get $wire_load sink] wire_per_um [dict get $wire_load per_um]]

synthesize -stages $out_dir/stages
report_estimate -path_count 1

write_netlist -flat -paths $out_dir/$top.v
write_cell_counts -netlist $out_dir/$top.v -top $top -macro_lib $platform_dir/lib/NLDM/fakeram7_128x64.lib $out_dir/cell_counts.txt

report_design_area
report_wns
report_tns
report_checks -path_count 20 -group_path_count 5
report_checks -unconstrained -path_count 1

# cells per unit, from the instance paths of the flat netlist
set counts [dict create]
foreach {match name} [regexp -all -line -inline {^\s*[A-Za-z0-9_]+\s+\\?([^\s(]+)\s*\(} [read_text $out_dir/$top.v]] {
  set path [split $name .]
  if {[llength $path] < 2} {
    set unit top
  } elseif {[lindex $path 0] eq "u_transform" && [llength $path] > 2} {
    set unit [join [lrange $path 0 1] .]
  } else {
    set unit [lindex $path 0]
  }
  dict incr counts $unit
}
set channel [open $out_dir/unit_counts.tsv w]
puts $channel "unit\tcells"
set total 0
foreach unit [lsort [dict keys $counts]] {
  puts $channel "$unit\t[dict get $counts $unit]"
  incr total [dict get $counts $unit]
}
puts $channel "total\t$total"
close $channel
puts "unit cell counts in $out_dir/unit_counts.tsv, $total in all"
