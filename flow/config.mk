FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# design
export DESIGN_NAME = bfr_top
export DESIGN_NICKNAME = bfr
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/bfr_flow.sdc
export BFR_SDC_FILE = $(SDC_FILE)
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# libraries: flops and clock buffers come from the first threshold voltage
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACROS = fakeram7_128x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# wire estimates of every stage, fitted to extraction of the routed block
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_rc.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/die_area.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export BFR_UTILIZATION = 53
export BFR_ASPECT = 1.5
export BFR_CORE_MARGIN = 2.16
export BFR_KEEPOUT = 30
# The outline is fixed at RTL freeze from the growth measured on the routed design, so a later netlist cannot move it.
export BFR_DIE_WIDTH = 216.00
export BFR_DIE_HEIGHT = 143.64

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/spares.tcl

# clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
# lead of each SRAM clock pin over its earliest input register at the fast corner, in ps
export BFR_MACRO_CLOCK_LEAD = 45
export BFR_MACRO_CLOCK_LEAD_MIN = 35
export BFR_MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
# leakage recovery keeps the clock-tree stage's margin at every endpoint, in ps
export BFR_RECOVERY_MARGIN = 35
# The fitted estimates land within -7 to +12 ps of extraction, so setup repair aims 20 ps above zero.
export SETUP_SLACK_MARGIN = 20

# routing, the last repair and fill
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
export PRE_FILLCELL_TCL = $(PROJECT_DIR)/flow/eco.tcl

# reports
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report.tcl
