# the spliced DEF read anew into a database, with the libraries in release 1.2's order
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $::env(BFR_OUT)/eco2_spliced.def

set block [ord::get_db_block]
set marks 0
foreach line [split [string trim [read [open $::env(BFR_OUT)/dont_touch.txt]]] \n] {
  lassign [split $line \t] kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "eco2: no $kind $name to mark dont_touch"
  }
  $object setDoNotTouch 1
  incr marks
}
puts "eco2: $marks dont_touch marks restored"
write_db $::env(BFR_OUT)/eco2_routed.odb
write_def $::env(BFR_OUT)/eco2_routed.def
