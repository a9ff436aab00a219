include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# faster grade: bfr's outline, pins, floorplan and flow, synthesized and laid out at 1.28 GHz
export SDC_FILE = $(PROJECT_DIR)/constraints/bfr_fast_flow.sdc
export BFR_SDC_FILE = $(SDC_FILE)

# The tree stage's recovery keeps 35 ps on estimated wires, and on the first routed layout 5,750 of its
# 7,763 SLVT cells then had 40 ps or more, with standby leakage at 0.504 mW against 0.50. The routed
# stage recovers again on extracted wires, with the flow's crosstalk aim, and keeps 10 ps at every
# endpoint: sign-off extracts with the same rules, so only that aim's neighbours differ from it.
export BFR_ROUTED_RECOVERY_MARGIN = 10
# Unbounded, that recovery took up to 37.1 ps from an endpoint between global route and the routed
# design, over the 25 ps margin of that stage, where routing alone lost 9.7 ps. Each endpoint may lose
# at most 10 ps to it, so the stage stays within its margin.
export BFR_ROUTED_RECOVERY_LOSS = 10
