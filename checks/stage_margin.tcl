# usage: tclsh checks/stage_margin.tcl EARLIER.tsv LATER.tsv MARGIN_PS [COUNT]
lassign $argv earlier_file later_file margin count
if {$count eq ""} {
  set count 500
}
if {[llength $argv] < 3 || ![string is double -strict $margin] || ![string is integer -strict $count] || $count < 1} {
  puts "stage_margin: usage: stage_margin.tcl EARLIER.tsv LATER.tsv MARGIN_PS \[COUNT\]"
  exit 1
}

proc fail {text} {
  puts "stage_margin: $text"
  exit 1
}

proc read_slacks {path} {
  if {[catch {open $path r} channel]} {
    fail "cannot read $path"
  }
  if {[gets $channel header] < 0 || $header ne "endpoint\tslack_ps"} {
    fail "$path has no header endpoint, slack_ps"
  }
  set slacks [dict create]
  set number 1
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
      fail "unread line $number in $path: $line"
    }
    lassign $fields endpoint slack
    if {[dict exists $slacks $endpoint]} {
      fail "$endpoint stands twice in $path"
    }
    dict set slacks $endpoint $slack
  }
  close $channel
  if {![dict size $slacks]} {
    fail "no endpoint in $path"
  }
  return $slacks
}

set earlier [read_slacks $earlier_file]
set later [read_slacks $later_file]
if {[dict size $earlier] < $count} {
  fail "$earlier_file holds [dict size $earlier] endpoints, fewer than the worst $count"
}

# Scan replacement keeps each flip-flop's instance name and its D pin, so names compare as they
# stand; the scan inputs and ports that it adds exist only in the later stages and are not compared.
set worst [lrange [lsort -real -stride 2 -index 1 $earlier] 0 [expr {2 * $count - 1}]]
set losses {}
set missing {}
set worst_loss ""
foreach {endpoint slack} $worst {
  if {![dict exists $later $endpoint]} {
    lappend missing $endpoint
    continue
  }
  set loss [expr {$slack - [dict get $later $endpoint]}]
  lappend losses $loss
  if {$worst_loss eq "" || $loss > $worst_loss} {
    set worst_loss $loss
    set worst_endpoint $endpoint
    set worst_slacks [list $slack [dict get $later $endpoint]]
  }
}
if {[llength $missing]} {
  puts "stage_margin: [llength $missing] of the worst $count endpoints are not found in $later_file, such as [lindex $missing 0]"
  fail "the comparison cannot be made"
}

set sorted [lsort -real $losses]
set median [lindex $sorted [expr {[llength $sorted] / 2}]]
lassign $worst_slacks before after
puts "stage_margin: all $count of the worst endpoints compared, [dict size $later] endpoints in the later stage"
puts [format "stage_margin: worst loss %.1f ps at %s (%.2f to %.2f ps), median %.1f ps, margin %s ps" \
  $worst_loss $worst_endpoint $before $after $median $margin]
if {$worst_loss >= $margin} {
  fail "the margin is exceeded"
}
puts "stage_margin: within the margin"
