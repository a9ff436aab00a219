# usage: tclsh checks/stage_margin.tcl EARLIER.tsv LATER.tsv MARGIN_PS [COUNT]
lassign $argv earlier_file later_file margin count
if {$count eq ""} {
  set count 500
}

proc read_slacks {path} {
  set channel [open $path r]
  gets $channel
  set slacks {}
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] endpoint slack
    lappend slacks [list $endpoint $slack]
  }
  close $channel
  return [lsort -real -index 1 $slacks]
}

set earlier [read_slacks $earlier_file]
set later [dict create {*}[join [read_slacks $later_file]]]
set worst_loss -1e9
set worst_endpoint ""
set losses {}
set missing 0
foreach pair [lrange $earlier 0 [expr {$count - 1}]] {
  lassign $pair endpoint slack
  if {![dict exists $later $endpoint]} {
    incr missing
    continue
  }
  set loss [expr {$slack - [dict get $later $endpoint]}]
  lappend losses $loss
  if {$loss > $worst_loss} {
    set worst_loss $loss
    set worst_endpoint $endpoint
  }
}
if {![llength $losses]} {
  puts "stage_margin: no endpoint of the earlier stage found in the later one"
  exit 1
}
set sorted [lsort -real $losses]
set median [lindex $sorted [expr {[llength $sorted] / 2}]]
puts "stage_margin: [llength $losses] of the worst $count endpoints compared, $missing not found in the later stage"
puts "stage_margin: worst loss [format %.1f $worst_loss] ps at $worst_endpoint, median [format %.1f $median] ps, margin $margin ps"
if {$worst_loss > $margin} {
  puts "stage_margin: the margin is exceeded"
  exit 1
}
puts "stage_margin: within the margin"
