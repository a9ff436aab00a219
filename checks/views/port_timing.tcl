set platform $::env(PLATFORM_DIR)
set corner $::env(BFR_CORNER)

# the block, or its model in a wrapper of the same ports
if {$::env(BFR_SIDE) eq "block"} {
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro {fakeram7_128x64 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_verilog $::env(BFR_NETLIST)
  link_design bfr_top
  read_spef $::env(BFR_SPEF)

  # Port delays are read before the tree is marked built, so that they count from the clock ports
  # and no reference pin brings clock reconvergence credit into the arcs.
  source $::env(BFR_SDC)
  set_propagated_clock [all_clocks]
  set_clock_uncertainty 0 [all_clocks]
} else {
  read_liberty $::env(BFR_MODEL)
  read_verilog $::env(BFR_WRAPPER)
  link_design bfr_views_wrapper
  source $::env(BFR_WRAPPER_SDC)
}

# Each input gives the worst setup and hold requirement at the clock port over its endpoints,
# each output its latest and earliest arrival after the launching clock edge at the port.
set out [open $::env(BFR_OUT) w]
puts $out "port\tkind\tps"
proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }

foreach port [lsort [lmap pin [all_inputs] { get_full_name $pin }]] {
  if {$port in {core_clk mac_clk}} continue
  foreach {delay kind} {max setup min hold} {
    set worst {}
    foreach end [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
      if {![$end is_check] || [$end target_clk_edge] eq "NULL"} continue
      set path [$end path]
      set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
      set clock [$end target_clk_delay]
      set value [expr {$kind eq "setup" ? $data + [$end margin] - $clock : $clock + [$end margin] - $data}]
      if {$worst eq "" || $value > $worst} { set worst $value }
    }
    if {$worst ne ""} { puts $out "$port\t$kind\t[ps $worst]" }
  }
}

foreach port [lsort [lmap pin [all_outputs] { get_full_name $pin }]] {
  foreach {delay kind} {max output_late min output_early} {
    set worst {}
    foreach end [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
      set value [$end data_arrival_time]
      if {$worst eq "" || ($kind eq "output_late" ? $value > $worst : $value < $worst)} { set worst $value }
    }
    if {$worst ne ""} { puts $out "$port\t$kind\t[ps $worst]" }
  }
}
close $out
