include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# faster grade: bfr's outline, pins, floorplan and flow, synthesized and laid out at 1.28 GHz
export SDC_FILE = $(PROJECT_DIR)/constraints/bfr_fast_flow.sdc
export BFR_SDC_FILE = $(SDC_FILE)

