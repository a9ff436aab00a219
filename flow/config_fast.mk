include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# faster grade: bfr's outline, pins, floorplan and flow, synthesized and laid out at 1.28 GHz
export SDC_FILE = $(PROJECT_DIR)/constraints/bfr_fast_flow.sdc
export BFR_SDC_FILE = $(SDC_FILE)

# The tree stage's recovery keeps 35 ps on estimated wires, where most of its SLVT cells have 40 ps
# or more once routed. The routed stage recovers again on extracted wires, with the flow's crosstalk
# aim, and keeps 5 ps at every endpoint: sign-off extracts with the same rules, so only that aim's
# neighbours differ from it.
export BFR_ROUTED_RECOVERY_MARGIN = 5
# Unbounded, that recovery took up to 37.1 ps from an endpoint between global route and the routed
# design, where routing alone lost about 10 ps. Each endpoint may lose at most 15 ps to it, so the
# stage stays within its 25 ps margin.
export BFR_ROUTED_RECOVERY_LOSS = 15
