# level clocks
# The faster grade's mode files set its core period before they source this file.
if {![info exists bfr_core_period]} {
  set bfr_core_period 892.857
}
# one core period, rounded down to 10 ps
set crossing_bound [expr {10 * int($bfr_core_period / 10)}]

if {$bfr_mode eq "shift"} {
  set core_period 10000.0
  set mac_period 10000.0
  set reg_divide 1
  set reg_edges {1 2 3}
} else {
  set core_period $bfr_core_period
  set mac_period 1562.5
  set reg_divide 2
  set reg_edges {1 2 5}
}
set reg_period [expr {$core_period * $reg_divide}]

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]

# reg_clk
# The gate passes one high phase of core_clk in every other cycle, so reg_clk is high for half a
# core period, not half its own. In shift the gate is held open by its test enable, so reg_clk
# follows core_clk edge for edge.
create_generated_clock -name reg_clk -source [get_ports core_clk] -edges $reg_edges \
  [get_pins u_reset_ctrl.u_reg_clk_gate.u_icg/GCLK]

# mac_clk
create_clock -name mac_clk -period $mac_period [get_ports mac_clk]

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have typical-only Liberty views, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set reg_ref [at_mean_arrival reg_clk]
set mac_ref [at_mean_arrival mac_clk]

proc port_delays {reference delay inputs outputs {add {}}} {
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $delay {*}$add $inputs
    set_input_delay {*}$reference -min 0 -add_delay $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $delay {*}$add $outputs
    set_output_delay {*}$reference -min 0 -add_delay $outputs
  }
}

set fb_inputs [get_ports {fb_axis_tdata[*] fb_axis_tkeep[*] fb_axis_tlast fb_axis_tvalid}]
set fb_outputs [get_ports fb_axis_tready]
set pc_inputs [get_ports pc_axis_tready]
set pc_outputs [get_ports {pc_axis_tdata[*] pc_axis_tuser[*] pc_axis_tlast pc_axis_tvalid}]
set axil_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid
  axil_bready axil_araddr[*] axil_arvalid axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready
  axil_rdata[*] axil_rresp[*] axil_rvalid}]
set test_enables [get_ports {test_mode scan_en}]
# chains 0 to 6 hold the core_clk flip-flops, chain 7 those of mac_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set mac_scan_in [get_ports {scan_in[7]}]
set mac_scan_out [get_ports {scan_out[7]}]

if {$bfr_mode eq "shift"} {
  port_delays $mac_ref 3000 $fb_inputs $fb_outputs
  port_delays $core_ref 3000 $pc_inputs $pc_outputs
  port_delays $reg_ref 3000 $axil_inputs $axil_outputs
  port_delays $core_ref 3000 [get_ports {reg_clk_en core_rst_n}] {}
  port_delays $reg_ref 3000 [get_ports reg_rst_n] [get_ports irq]
  port_delays $mac_ref 3000 [get_ports mac_rst_n] {}
  port_delays $core_ref 3000 $test_enables {} -add_delay
  port_delays $mac_ref 3000 $test_enables {} -add_delay
  port_delays $core_ref 3000 $core_scan_in $core_scan_out
  port_delays $mac_ref 3000 $mac_scan_in $mac_scan_out
} else {
  # MAC feedback stream, west edge
  port_delays $mac_ref 700 $fb_inputs $fb_outputs

  # precoder stream, east edge
  port_delays $core_ref 360 $pc_inputs $pc_outputs

  # register port, south edge
  port_delays $reg_ref 890 $axil_inputs $axil_outputs

  # resets, clock enable and interrupt at half their own clock's period
  port_delays $core_ref [expr {$core_period / 2}] [get_ports {reg_clk_en core_rst_n}] {}
  port_delays $reg_ref [expr {$reg_period / 2}] [get_ports reg_rst_n] [get_ports irq]
  port_delays $mac_ref [expr {$mac_period / 2}] [get_ports mac_rst_n] {}

  # test enables against both shift clocks, and each chain's ports against its own clock
  if {$bfr_mode eq "flow"} {
    # In the flow the enables are free, and they change only in shift, where 7 ns remain after the
    # port delay. Timing them from the port edge at the functional period is still stricter.
    port_delays $core_ref 0 $test_enables {} -add_delay
    port_delays $mac_ref 0 $test_enables {} -add_delay
  } else {
    port_delays $core_ref [expr {$core_period / 2}] $test_enables {} -add_delay
    port_delays $mac_ref [expr {$mac_period / 2}] $test_enables {} -add_delay
  }
  port_delays $core_ref [expr {$core_period / 2}] $core_scan_in $core_scan_out
  port_delays $mac_ref [expr {$mac_period / 2}] $mac_scan_in $mac_scan_out
}

# feedback FIFO crossing
# mac_clk is asynchronous to core_clk. Gray pointers and the reset handshake pass two-stage
# synchronizers, and a FIFO word is read only after its pointer has passed them. The bound keeps
# each crossing within one core period, so that a Gray pointer never shows two changes at once.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks mac_clk] -to [get_clocks {core_clk reg_clk}]
# the same bound for the read pointer and the reset acknowledge going back to mac_clk
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks {core_clk reg_clk}] -to [get_clocks mac_clk]
# hold has no meaning between asynchronous clocks, and the maximum delays above keep the bound
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks {core_clk reg_clk}]
# the same for the way back to mac_clk
set_false_path -hold -from [get_clocks {core_clk reg_clk}] -to [get_clocks mac_clk]
