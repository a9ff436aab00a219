include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# tri-band derivative: bfr's flow in a square outline at 65% utilization, with bfr's pins kept at
# their offsets along each edge
export BFR_UTILIZATION = 65
export BFR_ASPECT = 1.0
export BFR_DIE_WIDTH =
export BFR_DIE_HEIGHT =
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros_tri.tcl
export BFR_SPARE_REGISTER_CLOCKS =
