# hold slack lost from the repairing stages into the routed design, against the repair's hold margin
HOLD_SLACK_MARGIN ?= $(shell python3 flow/config_value.py $(FLOW_CONFIG) HOLD_SLACK_MARGIN)
# endpoints that a repair decides, and the largest difference of the loss between the layouts measured
# (1.07 ps over releases 1.0, 1.2, both levels of 1.4 and bfr-fast, make hold-margin-layouts)
HOLD_NEAR_PS = 30
HOLD_SPREAD_PS = 1.1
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
$(HOLD_DIR)/hold_%.tsv: checks/stage_hold.tcl $(LEVEL_SDC_FILES) $(LAYER_RC)
	mkdir -p $(@D)
	BFR_ODB=$(ORFS_RESULTS)/$(HOLD_ODB) BFR_STAGE=$* BFR_SDC=$(FLOW_SDC) BFR_LAYER_RC=$(LAYER_RC) \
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

# the same derivation over several layouts, each timed from its own stage databases, with the spread
# measured between them; a layout is named, with its commit, by HOLD_NAME_x and HOLD_COMMIT_x
HOLD_LAYOUTS ?= release-1.0 release-1.2 bfr bfr-tri bfr-fast
HOLD_LAYOUTS_DIR ?= build/hold_layouts
HOLD_LAYOUTS_REPORT ?= runs/hold_margin_layouts.txt
RELEASE_BUILDS ?= build/releases
HOLD_NAME_release-1.0 = release 1.0
HOLD_COMMIT_release-1.0 = 336c631
HOLD_RESULTS_release-1.0 ?= $(RELEASE_BUILDS)/1.0/orfs/results/asap7/bfr/base
HOLD_NAME_release-1.2 = release 1.2
HOLD_COMMIT_release-1.2 = 80bbef6
HOLD_RESULTS_release-1.2 ?= $(RELEASE_BUILDS)/1.2/orfs/results/asap7/bfr/base
HOLD_NAME_bfr = release 1.4 bfr
HOLD_COMMIT_bfr ?= $(shell git rev-parse --short HEAD)
HOLD_RESULTS_bfr ?= build/bfr/orfs/results/asap7/bfr/base
HOLD_NAME_bfr-tri = release 1.4 bfr-tri
HOLD_COMMIT_bfr-tri ?= $(HOLD_COMMIT_bfr)
HOLD_RESULTS_bfr-tri ?= build/bfr-tri/orfs/results/asap7/bfr/base
HOLD_NAME_bfr-fast = release 1.5 bfr-fast
HOLD_COMMIT_bfr-fast ?= $(HOLD_COMMIT_bfr)
HOLD_RESULTS_bfr-fast ?= build/bfr-fast/orfs/results/asap7/bfr/base
# the stage estimates use the wire RC that each layout was laid out with
flow_layer_rc = $(subst $$(PROJECT_DIR)/,,$(shell python3 flow/config_value.py $(1) LAYER_PARASITICS_FILE))
HOLD_LAYER_RC_release-1.0 ?= $(LAYER_RC)
HOLD_LAYER_RC_release-1.2 ?= $(LAYER_RC)
HOLD_LAYER_RC_bfr ?= $(call flow_layer_rc,flow/config.mk)
HOLD_LAYER_RC_bfr-tri ?= $(call flow_layer_rc,flow/config_tri.mk)
HOLD_LAYER_RC_bfr-fast ?= $(call flow_layer_rc,flow/config_fast.mk)
# each layout is timed with its own level's flow constraints
HOLD_SDC_bfr-fast = constraints/bfr_fast_flow.sdc
hold_sdc = $(or $(HOLD_SDC_$(1)),constraints/bfr_flow.sdc)
HOLD_STAGE_ODB_cts = 4_cts.odb
HOLD_STAGE_ODB_route = 5_1_grt.odb
HOLD_STAGE_ODB_final = 6_final.odb
HOLD_LAYOUT_TABLES = $(foreach layout,$(HOLD_LAYOUTS),$(foreach stage,cts route final,$(HOLD_LAYOUTS_DIR)/$(layout)/hold_$(stage).tsv))

HOLD_LAYOUT_CORES = 2

define hold_layout_rule
$(HOLD_LAYOUTS_DIR)/$(1)/hold_$(2).tsv: NUM_CORES = $(HOLD_LAYOUT_CORES)
$(HOLD_LAYOUTS_DIR)/$(1)/hold_$(2).tsv: $(HOLD_RESULTS_$(1))/$(HOLD_STAGE_ODB_$(2)) $(HOLD_RESULTS_$(1))/6_final.spef \
  checks/stage_hold.tcl $(call hold_sdc,$(1)) constraints/bfr_flow.sdc constraints/bfr_common.sdc $(HOLD_LAYER_RC_$(1))
	mkdir -p $$(@D)
	BFR_ODB=$(HOLD_RESULTS_$(1))/$(HOLD_STAGE_ODB_$(2)) BFR_STAGE=$(2) BFR_SDC=$(call hold_sdc,$(1)) BFR_LAYER_RC=$(HOLD_LAYER_RC_$(1)) \
	  BFR_SPEF=$(HOLD_RESULTS_$(1))/6_final.spef BFR_OUT=$$@ TOOL_AIM_TCL=$(TOOL_AIM_TCL) \
	  $$(PNR_RUN) checks/stage_hold.tcl > $$(@:.tsv=.log) 2>&1 || (tail -20 $$(@:.tsv=.log); rm -f $$@; exit 1)
endef
$(foreach layout,$(HOLD_LAYOUTS),$(foreach stage,cts route final,$(eval $(call hold_layout_rule,$(layout),$(stage)))))

.PHONY: hold-margin-layouts
hold-margin-layouts: $(HOLD_LAYOUT_TABLES) checks/hold_margin_layouts.py checks/hold_margin.py
	rm -f $(HOLD_LAYOUTS_REPORT)
	python3 checks/hold_margin_layouts.py $(HOLD_SLACK_MARGIN) $(HOLD_NEAR_PS) $(HOLD_SPREAD_PS) $(HOLD_LAYOUTS_REPORT) \
	  $(HOLD_LAYOUTS_DIR)/hold_margin_layouts.tsv \
	  $(foreach layout,$(HOLD_LAYOUTS),'$(HOLD_NAME_$(layout))' '$(HOLD_COMMIT_$(layout))' $(HOLD_RESULTS_$(layout)) \
	  $(HOLD_LAYOUTS_DIR)/$(layout) $(HOLD_LAYER_RC_$(layout)))

# the routed gain of each SRAM clock lead over the tree stage's estimate, over the layouts that hang
# the macro clock gates (release 1.2 on), against the tree stage's guard and the routed target
LEAD_LAYOUTS ?= release-1.2 bfr bfr-tri bfr-fast
LEAD_REPORT ?= runs/macro_lead_gain.txt
LEAD_TABLE_release-1.2 = $(HOLD_LAYOUTS_DIR)/release-1.2/macro_clock_FF.tsv
LEAD_TABLE_bfr = runs/macro_clock_FF.tsv
LEAD_TABLE_bfr-tri = runs/bfr-tri/macro_clock_FF.tsv
LEAD_TABLE_bfr-fast = runs/bfr-fast/macro_clock_FF.tsv
LEAD_GUARD_PS = $(shell python3 flow/config_value.py flow/config.mk BFR_MACRO_CLOCK_LEAD_MIN)
.PHONY: macro-lead-gain

$(HOLD_LAYOUTS_DIR)/release-1.2/macro_clock_FF.tsv:
	mkdir -p $(@D)
	git show $(HOLD_COMMIT_release-1.2):runs/macro_clock_FF.tsv > $@

macro-lead-gain: $(foreach layout,$(LEAD_LAYOUTS),$(LEAD_TABLE_$(layout))) checks/macro_lead_gain.py
	python3 checks/macro_lead_gain.py $(MACRO_LEAD_MIN_PS) $(LEAD_GUARD_PS) $(LEAD_REPORT) \
	  $(foreach layout,$(LEAD_LAYOUTS),'$(HOLD_NAME_$(layout))' $(subst /results/,/logs/,$(HOLD_RESULTS_$(layout)))/4_1_cts.log \
	  $(LEAD_TABLE_$(layout)))

# Hold at FF with one corner's libraries a session, as sign-off times, against the layout's sessions,
# which load SS and FF together and then time some cells' FF arcs on other tables (the cells listed
# here, named in the tools' notes). Each stage of the hold-margin derivation is timed in three
# sessions: SS and FF together, FF alone and SS alone.
CORNER_HOLD_DIR = $(BUILD)/corner_hold
CORNER_HOLD_REPORT ?= $(LEVEL_RUNS)/corner_hold.txt
CORNER_HOLD_CELLS = XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R
CORNER_HOLD_LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM
CORNER_HOLD_RESULTS ?= $(ORFS_RESULTS)
# the routed design's hold target: the last repair on the routed database repairs hold to zero
CORNER_HOLD_TARGET_PS = 0
CORNER_HOLD_LOAD_both = slow fast
CORNER_HOLD_LOAD_fast = fast
CORNER_HOLD_LOAD_slow = slow
CORNER_HOLD_TABLES = $(foreach stage,cts route final,$(foreach session,both fast slow,$(CORNER_HOLD_DIR)/$(stage)_$(session).tsv))
.PHONY: corner-hold corner-hold-bad

define corner_hold_rule
$(CORNER_HOLD_DIR)/$(1)_$(2).tsv: $(CORNER_HOLD_RESULTS)/$(HOLD_STAGE_ODB_$(1)) $(CORNER_HOLD_RESULTS)/6_final.spef \
  checks/corner_hold.tcl $(LEVEL_SDC_FILES) $(LAYER_RC)
	mkdir -p $$(@D)
	BFR_CORNERS='$(CORNER_HOLD_LOAD_$(2))' BFR_LIB_DIR=$(CORNER_HOLD_LIB_DIR) BFR_ODB=$(CORNER_HOLD_RESULTS)/$(HOLD_STAGE_ODB_$(1)) \
	  BFR_STAGE=$(1) BFR_SDC=$(FLOW_SDC) BFR_LAYER_RC=$(LAYER_RC) BFR_SPEF=$(CORNER_HOLD_RESULTS)/6_final.spef \
	  BFR_PATH_CELLS='$(CORNER_HOLD_CELLS)' BFR_OUT=$$@ TOOL_AIM_TCL=$(TOOL_AIM_TCL) \
	  $$(PNR_RUN) checks/corner_hold.tcl > $$(@:.tsv=.log) 2>&1 || (tail -20 $$(@:.tsv=.log); rm -f $$@; exit 1)
endef
$(foreach stage,cts route final,$(foreach session,both fast slow,$(eval $(call corner_hold_rule,$(stage),$(session)))))

corner-hold: $(CORNER_HOLD_TABLES) checks/corner_hold.py checks/hold_margin.py
	mkdir -p $(dir $(CORNER_HOLD_REPORT))
	printf 'Hold at FF with one corner a session against the layout sessions (make corner-hold)\n\nDatabases: %s\nFinal DEF SHA-256: %s\nCommit: %s\nListed cells: %s\n\n' \
	  $(patsubst $(PROJECT_DIR)/%,%,$(CORNER_HOLD_RESULTS)) "$$(sha256sum < $(CORNER_HOLD_RESULTS)/6_final.def | cut -c1-64)" \
	  "$$(git describe --always --dirty 2>/dev/null || echo 'not a git checkout')" '$(CORNER_HOLD_CELLS)' > $(CORNER_HOLD_REPORT)
	for table in $(CORNER_HOLD_TABLES); do grep -h '^corner_hold: ' $${table%.tsv}.log >> $(CORNER_HOLD_REPORT); done
	echo >> $(CORNER_HOLD_REPORT)
	python3 checks/corner_hold.py $(CORNER_HOLD_TARGET_PS) $(HOLD_SLACK_MARGIN) $(HOLD_NEAR_PS) $(HOLD_SPREAD_PS) \
	  $(CORNER_HOLD_REPORT) $(CORNER_HOLD_DIR)

# Bad inputs of make corner-hold, each of which must stop it: a library folder without the FF
# libraries, a listed cell that the design does not hold, and a table with one line cut short.
CORNER_HOLD_BAD_DIR = $(BUILD)/corner_hold_bad
corner-hold-bad: $(CORNER_HOLD_TABLES)
	rm -rf $(CORNER_HOLD_BAD_DIR) && mkdir -p $(CORNER_HOLD_BAD_DIR)/libs $(CORNER_HOLD_BAD_DIR)/tables
	ln -s $(abspath $(CORNER_HOLD_LIB_DIR))/*_SS_* $(abspath $(CORNER_HOLD_LIB_DIR))/fakeram*.lib $(CORNER_HOLD_BAD_DIR)/libs/
	! $(MAKE) --no-print-directory CORNER_HOLD_DIR=$(CORNER_HOLD_BAD_DIR) \
	  CORNER_HOLD_LIB_DIR=$(CORNER_HOLD_BAD_DIR)/libs $(CORNER_HOLD_BAD_DIR)/final_fast.tsv > $(CORNER_HOLD_BAD_DIR)/libs.txt 2>&1
	grep -h '0 files for the .* library at FF' $(CORNER_HOLD_BAD_DIR)/final_fast.log
	! $(MAKE) --no-print-directory CORNER_HOLD_DIR=$(CORNER_HOLD_BAD_DIR)/cells CORNER_HOLD_CELLS=XOR2x9_ASAP7_75t_R \
	  $(CORNER_HOLD_BAD_DIR)/cells/final_fast.tsv > $(CORNER_HOLD_BAD_DIR)/cells.txt 2>&1
	grep -h 'no instance of XOR2x9_ASAP7_75t_R' $(CORNER_HOLD_BAD_DIR)/cells/final_fast.log
	cp $(CORNER_HOLD_TABLES) $(CORNER_HOLD_BAD_DIR)/tables/
	sed -i '100s/\t[^\t]*$$//' $(CORNER_HOLD_BAD_DIR)/tables/final_fast.tsv
	! python3 checks/corner_hold.py $(CORNER_HOLD_TARGET_PS) $(HOLD_SLACK_MARGIN) $(HOLD_NEAR_PS) $(HOLD_SPREAD_PS) \
	  $(CORNER_HOLD_BAD_DIR)/report.txt $(CORNER_HOLD_BAD_DIR)/tables > $(CORNER_HOLD_BAD_DIR)/tables.txt
	grep -h '^corner_hold: unread line 100 in ' $(CORNER_HOLD_BAD_DIR)/tables.txt
