read_db $::env(BFR_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# first placed logic cell by name
set moved NULL
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set moved $inst
  break
}
if {$moved eq "NULL"} {
  error "base_digest_move: no placed logic cell in $::env(BFR_ODB)"
}

# one site to the right within its own row
lassign [$moved getLocation] x y
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
    set site_width [[$row getSite] getWidth]
    set row_bottom [$box yMin]
    break
  }
}
if {!$site_width} {
  error "base_digest_move: [$moved getName] lies in no row"
}
$moved setLocation [expr {$x + $site_width}] $y

write_db $::env(BFR_OUT)
puts [format "base_digest_move: moved %s from x %d to %d in the row at y %.3f um" \
  [$moved getName] $x [expr {$x + $site_width}] [expr {double($row_bottom) / $dbu}]]
