read_db $::env(BFR_ODB)
set block [ord::get_db_block]

# first flip-flop of the used spares
set flop NULL
set channel [open $::env(BFR_USED_SPARES) r]
gets $channel
while {[gets $channel line] >= 0} {
  set inst [$block findInst [lindex [split $line \t] 0]]
  if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
close $channel
if {$flop eq "NULL"} {
  error "tie_spare_clock: no flip-flop of the design in $::env(BFR_USED_SPARES)"
}

# its clock pin back on the tie-low net of its group
set name [$flop getName]
if {![regexp {^(spare_g\w+)_flop$} $name -> group]} {
  error "tie_spare_clock: $name is not named as a spare flip-flop"
}
set low [$block findNet ${group}_low]
if {$low eq "NULL"} {
  error "tie_spare_clock: no net ${group}_low"
}
set clock_pin [$flop findITerm CLK]
set clock_net [[$clock_pin getNet] getName]
$clock_pin disconnect
# the spare groups' tie nets are dont_touch, which would refuse the pin
$low setDoNotTouch false
$clock_pin connect $low

write_db $::env(BFR_OUT)
puts "tie_spare_clock: CLK of $name moved from $clock_net to ${group}_low"
