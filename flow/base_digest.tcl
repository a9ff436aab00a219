read_db $::env(BFR_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(BFR_OUT)
file mkdir $out

# every instance, fill, decap, taps, spares and macros included
set lines {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  lappend lines [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]] \t]
}
if {![llength $lines]} {
  error "base_digest: no instance in $::env(BFR_ODB)"
}
set list [open $out/instances.tsv w]
fconfigure $list -translation lf -encoding utf-8
puts $list [join [lsort $lines] \n]
close $list

# rows and the units of the coordinates
set rows [open $out/rows.tsv w]
fconfigure $rows -translation lf
puts $rows "dbu\t[$block getDbUnitsPerMicron]"
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  puts $rows [join [list row [$row getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [$site getName] [$site getWidth]] \t]
}
close $rows

# technology and libraries, which are named after the LEF files that the flow read
set libraries [open $out/libraries.tsv w]
fconfigure $libraries -translation lf
puts $libraries "tech\t[[$db getTech] getName]"
foreach library [$db getLibs] {
  set blocks 0
  foreach master [$library getMasters] {
    incr blocks [$master isBlock]
  }
  set kind [expr {$blocks == [llength [$library getMasters]] ? "macro" : "cell"}]
  puts $libraries "lib\t[$library getName]\t$kind"
}
close $libraries

puts "base_digest: [llength $lines] instances and [llength [$block getRows]] rows written to $out"
