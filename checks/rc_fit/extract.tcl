set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(BFR_OUT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach library [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $library
}
foreach macro {fakeram7_128x64 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(BFR_ROUTED_DEF)

# cut resistances from the platform's RC script, which the technology LEF leaves out
set tech [ord::get_db_tech]
set channel [open $platform/setRC.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> via ohms]} {
    [$tech findLayer $via] setResistance [expr {$ohms * 1000.0}]
  }
}
close $channel

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/routed.spef
puts "extract: [llength [[ord::get_db_block] getNets]] nets into $out"
