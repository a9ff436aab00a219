include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# tri-band derivative: bfr's flow in a square outline at 65% utilization, with bfr's pins kept at
# their offsets along each edge
export BFR_UTILIZATION = 65
export BFR_ASPECT = 1.0
# The outline was fixed from the first placement, whose cells reach 65.0% at routing by the growth
# of release 1.2, and from the static IR drop of that placement, 1.35 times bfr's by the same analysis.
export BFR_DIE_WIDTH = 159.30
export BFR_DIE_HEIGHT = 159.30
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros_tri.tcl
export BFR_SPARE_REGISTER_CLOCKS =
# wire estimates fitted to extraction of the routed derivative (make LEVEL=bfr-tri layer-rc); against
# bfr's fit its M3 capacitance is 5.1% higher
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_rc_tri.tcl
