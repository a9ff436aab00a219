PROJECT_DIR := $(abspath .)
BUILD ?= build/bfr
DESIGN_JSON ?= design.json
NUM_CORES ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VT_LIST = LVT RVT SLVT

TECH_DIR = $(BUILD)/tech
TECH_MK = $(TECH_DIR)/tech.mk
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/bfr_top.v
ORFS_HOME = $(abspath $(BUILD))/orfs
PLACED_DEF = $(BUILD)/placed.def
RTL_FILES = $(wildcard rtl/*.sv)

.PHONY: all ci ci-function ci-model slvt tech synth floorplan place placed check-constraints check-floorplan equivalence early margins margins-cts picture ci-flow clean-flow
all: ci-flow

-include $(TECH_MK)
include tools/tools.mk

# technology set-up from the installed kit
tech: $(TECH_MK)
$(TECH_MK): flow/tech_setup.tcl
	tclsh flow/tech_setup.tcl $(PLATFORM_DIR) $(TECH_DIR) $(VT_LIST)

# synthesis, floorplan and placement
synth: $(SYNTH_NETLIST)
floorplan: $(TECH_MK) flow-floorplan
place: $(TECH_MK) flow-place
placed: $(PLACED_DEF)

# checks of the placed design
check-constraints: $(PLACED_DEF)
	BFR_DEF=$(PLACED_DEF) BFR_SDC=constraints/bfr_flow.sdc \
	  $(call run_check,checks/check_constraints.tcl,$(BUILD)/check_constraints.log)

check-floorplan: $(PLACED_DEF)
	BFR_DEF=$(PLACED_DEF) BFR_CONFIG=flow/config.mk BFR_REPORT=$(BUILD)/floorplan_check.txt \
	  $(call run_check,checks/check_floorplan.tcl,$(BUILD)/check_floorplan.log)

slvt: $(PLACED_DEF)
	python3 checks/slvt_share.py $(PLACED_DEF) $(BUILD)/slvt_share.txt

# slack that the worst endpoints lose from stage to stage, against the stage margins
SYNTH_MARGIN_PS = 120
PLACE_MARGIN_PS = 60
$(BUILD)/slack_synth.tsv: STAGE_ODB = 1_synth.odb
$(BUILD)/slack_place.tsv: STAGE_ODB = 3_place.odb
$(BUILD)/slack_cts.tsv: STAGE_ODB = 4_cts.odb
$(BUILD)/slack_cts.tsv: CLOCK_TREE = 1
$(BUILD)/slack_%.tsv: $(PLACED_DEF) checks/stage_slack.tcl
	BFR_ODB=$(ORFS_RESULTS)/$(STAGE_ODB) BFR_SDC=constraints/bfr_flow.sdc BFR_CLOCK_TREE=$(CLOCK_TREE) BFR_OUT=$@ \
	  $(PNR_RUN) checks/stage_slack.tcl > $(@:.tsv=.log) 2>&1 || (tail -20 $(@:.tsv=.log); exit 1)

margins: $(BUILD)/slack_synth.tsv $(BUILD)/slack_place.tsv
	tclsh checks/stage_margin.tcl $^ $(SYNTH_MARGIN_PS)

margins-cts: $(BUILD)/slack_place.tsv $(BUILD)/slack_cts.tsv
	tclsh checks/stage_margin.tcl $^ $(PLACE_MARGIN_PS)

# layout picture of the placed design
picture: $(PLACED_DEF)
	mkdir -p doc/images
	BFR_DEF=$(abspath $(PLACED_DEF)) BFR_IMAGE=$(PROJECT_DIR)/doc/images/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads 1 flow/picture.tcl > $(BUILD)/picture.log 2>&1 || (tail -20 $(BUILD)/picture.log; exit 1)

early: $(PLACED_DEF)
	signoff run signoff/bfr.toml --early $(PLACED_DEF)

# continuous integration: bench and mutants, the model's self-tests, then the flow
ci: ci-function ci-model ci-flow

ci-function:
	signoff run signoff/bfr.toml --only lock,design,bench,mutants --out build/signoff/function

ci-model:
	python3 model/test_model.py

# placement, its checks, equivalence and the early sign-off
ci-flow:
	$(MAKE) tech
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) placed
	$(MAKE) check-constraints
	$(MAKE) check-floorplan
	$(MAKE) slvt
	$(MAKE) equivalence
	$(MAKE) early

clean-flow:
	rm -rf $(BUILD)
