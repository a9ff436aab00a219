set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set height [expr {double([$die dy]) / $dbu}]
set east_top [expr {$height - $::env(BFR_KEEPOUT) - 2.0}]

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

# the register port and its neighbours stay west of the profile store
set south_end [expr {double([$die xMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set south_end [expr {min($south_end, double([[$inst getBBox] xMin]) / $dbu - 2.0)}]
  }
}

# MAC stream enters from the west
set_io_pin_constraint -pin_names [port_names fb_axis_*] -region left:*

# precoder stream leaves east, below the keep-out
set_io_pin_constraint -pin_names [port_names pc_axis_*] -region right:0-$east_top

# register port, clocks, resets, interrupt and test on the south edge
set_io_pin_constraint -pin_names [port_names {axil_* core_clk mac_clk reg_clk_en core_rst_n reg_rst_n mac_rst_n irq
  test_mode scan_en scan_in* scan_out*}] -region bottom:0-$south_end
