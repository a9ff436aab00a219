# usage: tclsh flow/tech_setup.tcl PLATFORM_DIR OUT_DIR VT...
lassign $argv platform_dir out_dir
set vts [lrange $argv 2 end]
file mkdir $out_dir

proc read_text {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

proc lib_cells {path} {
  regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)} [read_text $path]
}

# cells of the slow libraries in use
set cells {}
foreach vt $vts {
  set tag [string map {VT ""} $vt]
  foreach path [glob -directory $platform_dir/lib/NLDM asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    foreach {match cell} [lib_cells $path] {
      lappend cells $cell
    }
  }
}
set cells [lsort -unique $cells]
if {![llength $cells]} {
  error "no cells found for $vts under $platform_dir"
}

# platform don't-use list
set platform_patterns {}
foreach line [split [read_text $platform_dir/config.mk] \n] {
  if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $line -> words]} {
    lappend platform_patterns {*}$words
  }
}
if {![llength $platform_patterns]} {
  error "no DONT_USE_CELLS in $platform_dir/config.mk"
}

# own additions, each with its reason
set own_patterns {
  DFFHQx4_ASAP7*    "the only flip-flop with Q, and it has no scan twin"
  DFFLQ*_ASAP7*     "falling-edge flip-flops, and every register of the design is rising-edge"
  DFFASRHQN*_ASAP7* "asynchronous set and reset, which no scan flip-flop has"
  DHL*_ASAP7*       "latches cannot be scanned"
  DLL*_ASAP7*       "latches cannot be scanned"
}

set patterns $platform_patterns
set report {}
foreach pattern $platform_patterns {
  lappend report "$pattern\tplatform"
}
foreach {pattern reason} $own_patterns {
  set matched [lsearch -all -inline -glob $cells $pattern]
  if {![llength $matched]} {
    error "don't-use pattern $pattern matches no cell"
  }
  lappend patterns $pattern
  lappend report "$pattern\t$reason"
}

proc barred {cell patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

# clock tree cells of the first threshold voltage
set clock_tag [string map {VT ""} [lindex $vts 0]]
set clock_buffers {}
set clock_inverters {}
foreach cell $cells {
  if {![string match *_ASAP7_75t_$clock_tag $cell] || [barred $cell $patterns]} {
    continue
  }
  if {[regexp {^BUFx([0-9]+)f?_} $cell -> drive] && $drive >= 4} {
    lappend clock_buffers $cell
  }
  if {[regexp {^(CKINVDC|INV)x([0-9]+)_} $cell -> kind drive] && $drive >= 4} {
    lappend clock_inverters $cell
  }
}

set channel [open $out_dir/dont_use.txt w]
puts $channel [join $report \n]
close $channel

set channel [open $out_dir/clock_cells.txt w]
puts $channel [join [concat $clock_buffers $clock_inverters] \n]
close $channel

set channel [open $out_dir/tech.mk w]
puts $channel "export DONT_USE_CELLS = [join $patterns]"
puts $channel "export CTS_BUF_LIST = [join $clock_buffers]"
close $channel

# The list reaches the flow on make's command line, where it replaces the platform's own, so a
# pattern missing from it would be lost without a word. What was written is read back and held to the
# don't-use list of the kit that the flow runs with, as make evaluates it.
if {![info exists ::env(FLOW_HOME)]} {
  error "FLOW_HOME is not set, so the written list cannot be held to the installed kit"
}
set kit_config $::env(FLOW_HOME)/platforms/asap7/config.mk
# A calling make passes its command-line variables down in MAKEFLAGS, which would override the kit's value.
set kit_patterns [exec env -u MAKEFLAGS -u MFLAGS -u DONT_USE_CELLS make --no-print-directory -s -f $kit_config \
  --eval {tech-dont-use: ; @echo $(DONT_USE_CELLS)} tech-dont-use]
if {![llength $kit_patterns]} {
  error "no DONT_USE_CELLS from $kit_config"
}

set flow_list {}
foreach line [split [read_text $out_dir/tech.mk] \n] {
  regexp {^export DONT_USE_CELLS = (.*)$} $line -> flow_list
}
set synthesis_list {}
foreach line [split [read_text $out_dir/dont_use.txt] \n] {
  if {[string trim $line] ne ""} {
    lappend synthesis_list [lindex [split $line \t] 0]
  }
}
set dropped {}
foreach pattern $kit_patterns {
  foreach {user list} [list flow $flow_list synthesis $synthesis_list] {
    if {$pattern ni $list} {
      lappend dropped "$pattern ($user)"
    }
  }
}
if {[llength $dropped]} {
  file delete $out_dir/tech.mk $out_dir/dont_use.txt $out_dir/clock_cells.txt
  error "tech_setup: the list drops the installed kit's [join $dropped {, }]; nothing is left in $out_dir"
}

puts "tech_setup: [llength $cells] cells, [llength $patterns] don't-use patterns, [llength $clock_buffers] clock buffers, [llength $clock_inverters] clock inverters"
