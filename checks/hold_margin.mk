# hold slack lost from the repairing stages into the routed design, against the repair's hold margin
HOLD_SLACK_MARGIN ?= $(shell python3 flow/config_value.py $(FLOW_CONFIG) HOLD_SLACK_MARGIN)
# endpoints that a repair decides, and the largest difference of the loss between the layouts measured
HOLD_NEAR_PS = 30
HOLD_SPREAD_PS = 1.0
HOLD_DIR = $(BUILD)/hold
HOLD_REPORT ?= $(BUILD)/hold_margin.txt
HOLD_LAYOUT ?= the current build
LAYER_RC ?= flow/layer_rc.tcl
# the stages are timed as their repair timed them, with the crosstalk aim that the floorplan hook sets
TOOL_AIM_TCL = $(PROJECT_DIR)/tools/hooks/floorplan.tcl

.PHONY: hold-margin

$(HOLD_DIR)/hold_cts.tsv: $(ORFS_RESULTS)/4_cts.odb
$(HOLD_DIR)/hold_cts.tsv: HOLD_ODB = 4_cts.odb
$(HOLD_DIR)/hold_route.tsv: $(ORFS_RESULTS)/5_1_grt.odb
$(HOLD_DIR)/hold_route.tsv: HOLD_ODB = 5_1_grt.odb
$(HOLD_DIR)/hold_final.tsv: $(ORFS_RESULTS)/6_final.odb $(ORFS_RESULTS)/6_final.spef
$(HOLD_DIR)/hold_final.tsv: HOLD_ODB = 6_final.odb
$(HOLD_DIR)/hold_%.tsv: checks/stage_hold.tcl constraints/bfr_flow.sdc constraints/bfr_common.sdc $(LAYER_RC)
	mkdir -p $(@D)
	BFR_ODB=$(ORFS_RESULTS)/$(HOLD_ODB) BFR_STAGE=$* BFR_SDC=constraints/bfr_flow.sdc BFR_LAYER_RC=$(LAYER_RC) \
	  BFR_SPEF=$(ORFS_RESULTS)/6_final.spef BFR_OUT=$@ TOOL_AIM_TCL=$(TOOL_AIM_TCL) \
	  $(PNR_RUN) checks/stage_hold.tcl > $(@:.tsv=.log) 2>&1 || (tail -20 $(@:.tsv=.log); exit 1)

hold-margin: $(HOLD_DIR)/hold_cts.tsv $(HOLD_DIR)/hold_route.tsv $(HOLD_DIR)/hold_final.tsv
	printf 'Hold margin of the repair (make hold-margin)\n\nDatabases: %s\nLayout: %s\nCommit: %s\n\n' \
	  $(patsubst $(PROJECT_DIR)/%,%,$(ORFS_RESULTS)) '$(HOLD_LAYOUT)' \
	  "$$(git describe --always --dirty 2>/dev/null || echo 'not a git checkout')" > $(HOLD_REPORT)
	for stage in cts route final; do \
	  grep -h '^stage_hold: ' $(HOLD_DIR)/hold_$$stage.log >> $(HOLD_REPORT); done
	python3 checks/hold_margin.py $(HOLD_DIR)/hold_cts.tsv $(HOLD_DIR)/hold_route.tsv $(HOLD_DIR)/hold_final.tsv \
	  $(BUILD)/hold_margin.tsv $(HOLD_SLACK_MARGIN) $(HOLD_NEAR_PS) $(HOLD_SPREAD_PS) >> $(HOLD_REPORT); \
	  status=$$?; cat $(HOLD_REPORT); exit $$status
