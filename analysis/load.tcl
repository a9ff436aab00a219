# libraries of one corner, the routed design, functional constraints and its extraction
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(BFR_CORNER)] ? $::env(BFR_CORNER) : "SS"}]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    # the FF corner carries two SIMPLE libraries, and the flow reads the older one
    set library [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    read_liberty $library
  }
}
foreach macro {fakeram7_128x64 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(BFR_ODB)
# the layout times crosstalk, and these figures are on plain tables as sign-off reads them
source $::env(TOOL_PLAIN_TCL)
set ::clock_tree_built 1
source $::env(BFR_SDC)
read_spef $::env(BFR_SPEF)
set ::design_loaded 1
