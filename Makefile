PROJECT_DIR := $(abspath .)
DESIGN_JSON ?= design.json
NUM_CORES ?= 4
# synthesis and layout results depend on the thread count, so both are pinned
SYNTH_CORES := 4

# sign-off levels: the single-radio block bfr and the tri-band derivative bfr-tri from one synthesis
# at 1.12 GHz, and the faster grade bfr-fast from its own at 1.28 GHz
LEVEL ?= bfr
LEVELS = bfr bfr-tri bfr-fast
ifeq ($(LEVEL),bfr)
SHARED_BUILD = build/bfr
BUILD ?= build/bfr
FLOW_CONFIG = flow/config.mk
SIGNOFF_CONFIG = signoff/bfr.toml
LEVEL_RUNS = runs
LEVEL_MAKE =
LEVEL_IMAGE =
LAYER_RC ?= flow/layer_rc.tcl
COMMITTED_VIEWS_DIR ?= views
LAYOUT_CORES := 8
else ifeq ($(LEVEL),bfr-tri)
SHARED_BUILD = build/bfr
BUILD ?= build/bfr-tri
FLOW_CONFIG = flow/config_tri.mk
SIGNOFF_CONFIG = signoff/bfr_tri.toml
LEVEL_RUNS = runs/bfr-tri
LEVEL_MAKE = LEVEL=bfr-tri 
LEVEL_IMAGE = tri_
LAYER_RC ?= flow/layer_rc_tri.tcl
COMMITTED_VIEWS_DIR ?= views/bfr-tri
LAYOUT_CORES := 6
else ifeq ($(LEVEL),bfr-fast)
SHARED_BUILD = build/bfr-fast
BUILD ?= build/bfr-fast
DESIGN_JSON = design_fast.json
FLOW_CONFIG = flow/config_fast.mk
SIGNOFF_CONFIG = signoff/bfr_fast.toml
LEVEL_RUNS = runs/bfr-fast
LEVEL_MAKE = LEVEL=bfr-fast 
LEVEL_IMAGE = fast_
LAYER_RC ?= flow/layer_rc.tcl
COMMITTED_VIEWS_DIR ?= views/bfr-fast
LAYOUT_CORES := 5
SDC_PREFIX = bfr_fast_
CORE_PERIOD_NS = 0.78125
else
$(error LEVEL is bfr, bfr-tri or bfr-fast, not $(LEVEL))
endif
# each level's constraints by mode, and the core period that its benches drive
SDC_PREFIX ?= bfr_
CORE_PERIOD_NS ?= 0.892857
FLOW_SDC = constraints/$(SDC_PREFIX)flow.sdc
FUNC_SDC = constraints/$(SDC_PREFIX)func.sdc
SHIFT_SDC = constraints/$(SDC_PREFIX)shift.sdc
LEVEL_SDC_FILES = $(sort constraints/bfr_common.sdc constraints/bfr_flow.sdc constraints/bfr_func.sdc constraints/bfr_shift.sdc \
  $(FLOW_SDC) $(FUNC_SDC) $(SHIFT_SDC))
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VT_LIST = LVT RVT SLVT

TECH_DIR = $(SHARED_BUILD)/tech
TECH_MK = $(TECH_DIR)/tech.mk
SYNTH_DIR = $(SHARED_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/bfr_top.v
WIRE_LOAD = checks/wire_load/wire_load.tsv
ORFS_HOME = $(abspath $(BUILD))/orfs
PLACED_DEF = $(BUILD)/placed.def
RTL_FILES = $(wildcard rtl/*.sv)

.PHONY: all ci ci-function ci-model slvt tech synth floorplan place placed spares frozen-pins cts route finish final check-constraints check-floorplan check-scan check-scan-unlisted scan-shift-unlisted equivalence early margins margins-cts margins-route margins-all slvt-routed wire-load picture picture-final signoff own-checks ci-flow clean-flow
all: ci-flow

# a stage is redone when its inputs change in content: each stamp is rewritten only then, through a
# file of its own shell, since several makes may run side by side
STAMP_DIR = $(BUILD)/stamps
SHARED_STAMP_DIR = $(SHARED_BUILD)/stamps
SYNTH_INPUTS = $(RTL_FILES) $(DESIGN_JSON) $(LEVEL_SDC_FILES) tools/synth.tcl $(WIRE_LOAD)
TECH_INPUTS = flow/tech_setup.tcl
.PHONY: always
$(SHARED_STAMP_DIR)/synth.sha256: always
	mkdir -p $(@D)
	sha256sum $(SYNTH_INPUTS) > $@.$$$$.new; cmp -s $@.$$$$.new $@ || mv $@.$$$$.new $@; rm -f $@.$$$$.new
$(SHARED_STAMP_DIR)/tech.sha256: always
	mkdir -p $(@D)
	sha256sum $(TECH_INPUTS) > $@.$$$$.new; cmp -s $@.$$$$.new $@ || mv $@.$$$$.new $@; rm -f $@.$$$$.new

-include $(TECH_MK)
include tools/tools.mk


# technology set-up from the installed kit
tech: $(TECH_MK)
$(TECH_MK): $(SHARED_STAMP_DIR)/tech.sha256
	tclsh flow/tech_setup.tcl $(PLATFORM_DIR) $(TECH_DIR) $(VT_LIST)

# synthesis, floorplan and placement
synth: $(SYNTH_NETLIST)
floorplan: $(TECH_MK) flow-floorplan
place: $(TECH_MK) flow-place
placed: $(PLACED_DEF)

# spare cells by group for the integration notes, from the placed database or, with SPARE_ODB, another;
# an ECO names the spares that it used in USED_SPARES
USED_SPARES ?=
SPARE_ODB ?= $(ORFS_RESULTS)/3_place.odb
SPARE_LIST ?= $(BUILD)/spares.tsv
spares:
	BFR_ODB=$(SPARE_ODB) BFR_OUT=$(SPARE_LIST) BFR_USED_SPARES=$(USED_SPARES) \
	  BFR_SPARE_REGISTER_CLOCKS='$(shell python3 flow/config_value.py $(FLOW_CONFIG) BFR_SPARE_REGISTER_CLOCKS)' $(PNR_RUN) flow/spare_list.tcl > $(BUILD)/spare_list.log 2>&1 \
	  || (tail -20 $(BUILD)/spare_list.log; exit 1)
	cat $(SPARE_LIST:.tsv=.txt)

# clock tree, routing with the last repair and fill, then the final database and GDS
FINAL_DIR = $(BUILD)/final
FINAL_DEF = $(FINAL_DIR)/bfr_top.def
cts: $(TECH_MK) flow-cts
route: $(TECH_MK) flow-route
finish: $(TECH_MK) flow-finish
final: $(FINAL_DEF)

$(ORFS_RESULTS)/6_final.gds:
	$(MAKE) NUM_CORES=$(LAYOUT_CORES) finish

$(FINAL_DEF): $(ORFS_RESULTS)/6_final.gds
	mkdir -p $(FINAL_DIR)
	cp $(ORFS_RESULTS)/6_final.odb $(FINAL_DIR)/bfr_top.odb
	cp $(ORFS_RESULTS)/6_final.gds $(FINAL_DIR)/bfr_top.gds
	cp $(ORFS_RESULTS)/6_final.v $(FINAL_DIR)/bfr_top.v
	cp $(ORFS_RESULTS)/6_final.spef $(FINAL_DIR)/bfr_top.spef
	cp $(ORFS_RESULTS)/6_final.sdc $(FINAL_DIR)/bfr_top.sdc
	cp $(ORFS_RESULTS)/scan_chains.tsv $(ORFS_RESULTS)/scan_chain_summary.tsv $(FINAL_DIR)/
	cp $(ORFS_RESULTS)/6_final.def $@

# outline, ports, pins and pin order of release 1.1 for sign-off's frozen check, from its final
# database, which is built from release 1.1's own commit (RELEASE11_ODB)
FROZEN_PINS = signoff/bfr_release11_pins.def
frozen-pins:
	test -n "$(RELEASE11_ODB)" || (echo 'frozen-pins: give RELEASE11_ODB, the final database of release 1.1'; exit 1)
	mkdir -p $(BUILD)
	BFR_ODB=$(RELEASE11_ODB) BFR_OUT=$(FROZEN_PINS) $(PNR_RUN) flow/frozen_pins.tcl > $(BUILD)/frozen_pins.log 2>&1 \
	  || (tail -20 $(BUILD)/frozen_pins.log; exit 1)
	tail -1 $(BUILD)/frozen_pins.log

# checks of the placed design
check-constraints: $(PLACED_DEF)
	BFR_DEF=$(PLACED_DEF) BFR_SDC=$(FLOW_SDC) \
	  $(call run_check,checks/check_constraints.tcl,$(BUILD)/check_constraints.log)

check-floorplan: $(PLACED_DEF)
	BFR_DEF=$(PLACED_DEF) BFR_CONFIG=$(FLOW_CONFIG) BFR_REPORT=$(BUILD)/floorplan_check.txt \
	  $(call run_check,checks/check_floorplan.tcl,$(BUILD)/check_floorplan.log)

# every pin on release 1.1's edge, each edge in release 1.1's order, on the placed design or, with
# PIN_ORDER_DEF, another; the check must fail on a copy with two neighbouring pins swapped
PIN_ORDER_DEF ?= $(PLACED_DEF)
PIN_ORDER_REPORT ?= $(BUILD)/pin_order.txt
PIN_ORDER_BAD_DIR = $(BUILD)/pin_order_bad
.PHONY: pin-order pin-order-bad
pin-order: $(PIN_ORDER_DEF)
	python3 checks/pin_order.py $(FROZEN_PINS) $(PIN_ORDER_DEF) $(PIN_ORDER_REPORT)

pin-order-bad: $(PIN_ORDER_DEF)
	mkdir -p $(PIN_ORDER_BAD_DIR)
	python3 tests/faults/swap_pins.py $(PIN_ORDER_DEF) $(PIN_ORDER_BAD_DIR)/design.def 'fb_axis_tdata[0]' 'fb_axis_tdata[1]'
	! python3 checks/pin_order.py $(FROZEN_PINS) $(PIN_ORDER_BAD_DIR)/design.def $(PIN_ORDER_BAD_DIR)/pin_order.txt
	grep -q '^west   MISS  .*first difference' $(PIN_ORDER_BAD_DIR)/pin_order.txt

# scan chains as stitched, on the placed design or, with SCAN_DEF, the final one
SCAN_DEF ?= $(PLACED_DEF)
# spare cells that an ECO uses as registers (its spares_used.tsv); the scan checks and the clock pin
# count take the flip-flops among them as ordinary ones, and no spare is used on the mainline
USED_SPARES ?=
check-scan: $(SCAN_DEF)
	BFR_DEF=$(SCAN_DEF) BFR_CHAINS=$(ORFS_RESULTS)/scan_chains.tsv BFR_CHAIN_SUMMARY=$(ORFS_RESULTS)/scan_chain_summary.tsv \
	  BFR_USED_SPARES=$(USED_SPARES) BFR_REPORT=$(BUILD)/scan_check.txt $(call run_check,checks/check_scan.tcl,$(BUILD)/check_scan.log)

# each scan check must fail on a copy of its input in which one spare flip-flop is renamed, so that
# it is an unchained flip-flop that no exclusion covers
UNLISTED_DIR = $(BUILD)/unlisted_spare
UNLISTED_NAME = unlisted_flop
unlisted_copy = sed 's/\b$(shell grep -m1 -o 'spare_g[0-9a-z_]*_flop' $(1))\b/$(UNLISTED_NAME)/g' $(1) > $(2)

check-scan-unlisted: $(SCAN_DEF)
	mkdir -p $(UNLISTED_DIR)
	$(call unlisted_copy,$(SCAN_DEF),$(UNLISTED_DIR)/design.def)
	BFR_DEF=$(UNLISTED_DIR)/design.def BFR_CHAINS=$(ORFS_RESULTS)/scan_chains.tsv BFR_CHAIN_SUMMARY=$(ORFS_RESULTS)/scan_chain_summary.tsv \
	  BFR_USED_SPARES=$(USED_SPARES) BFR_REPORT=$(UNLISTED_DIR)/scan_check.txt $(PNR_RUN) checks/check_scan.tcl > $(UNLISTED_DIR)/check_scan.log 2>&1; \
	  status=$$?; cat $(UNLISTED_DIR)/scan_check.txt; test $$status -ne 0 && grep -q '^all_flops  *MISS' $(UNLISTED_DIR)/scan_check.txt

scan-shift-unlisted:
	mkdir -p $(UNLISTED_DIR)
	$(call unlisted_copy,$(ROUTED_NETLIST),$(UNLISTED_DIR)/netlist.v)
	! $(MAKE) --no-print-directory scan-shift ROUTED_NETLIST=$(UNLISTED_DIR)/netlist.v OWN_DIR=$(UNLISTED_DIR) \
	  SCAN_SHIFT_REPORT=$(UNLISTED_DIR)/scan_shift.txt
	grep -q '^1 scan flip-flops on no chain' $(UNLISTED_DIR)/scan_shift.txt

slvt: $(PLACED_DEF)
	python3 checks/slvt_share.py $(PLACED_DEF) $(BUILD)/slvt_share.txt

SLVT_REPORT ?= $(LEVEL_RUNS)/slvt_share.txt

slvt-routed: $(FINAL_DEF)
	python3 checks/slvt_share.py $(FINAL_DEF) $(SLVT_REPORT)

# wire load by fanout for the synthesis stage, fitted to the placed design; only this target replaces it
WIRE_LOAD_DIR = $(BUILD)/wire_load
WIRE_LOAD_REPORT ?= $(LEVEL_RUNS)/wire_load.txt

wire-load:
	mkdir -p $(WIRE_LOAD_DIR)
	BFR_ODB=$(ORFS_RESULTS)/3_place.odb BFR_SDC=$(FLOW_SDC) BFR_LAYER_RC=$(LAYER_RC) BFR_NETS_OUT=$(WIRE_LOAD_DIR)/placed_nets.tsv \
	  $(PNR_RUN) checks/wire_load/placed_nets.tcl > $(WIRE_LOAD_DIR)/placed_nets.log 2>&1 || (tail -20 $(WIRE_LOAD_DIR)/placed_nets.log; exit 1)
	python3 checks/wire_load/fit_wire_load.py $(WIRE_LOAD_DIR)/placed_nets.tsv $(WIRE_LOAD) $(WIRE_LOAD_REPORT)

# slack that the worst 500 endpoints lose from each stage into the next, against the stage margins
ifeq ($(LEVEL),bfr-fast)
# the faster grade's own, from its layouts and never above bfr's (flow manual, section Stage margins)
SYNTH_MARGIN_PS = 5
PLACE_MARGIN_PS = 15
CTS_MARGIN_PS = 35
GLOBAL_ROUTE_MARGIN_PS = 25
else
SYNTH_MARGIN_PS = 55
PLACE_MARGIN_PS = 60
CTS_MARGIN_PS = 35
GLOBAL_ROUTE_MARGIN_PS = 25
endif
STAGES = synth place cts route final
STAGE_PAIRS = synth:place:$(SYNTH_MARGIN_PS) place:cts:$(PLACE_MARGIN_PS) cts:route:$(CTS_MARGIN_PS) route:final:$(GLOBAL_ROUTE_MARGIN_PS)
MARGINS_REPORT ?= $(BUILD)/stage_margins.txt
MARGINS_LAYOUT ?= the current build

$(BUILD)/slack_synth.tsv: $(ORFS_RESULTS)/1_synth.odb $(WIRE_LOAD)
$(BUILD)/slack_synth.tsv: STAGE_ODB = 1_synth.odb
$(BUILD)/slack_synth.tsv: STAGE_WIRE_LOAD = $(WIRE_LOAD)
$(BUILD)/slack_place.tsv: $(ORFS_RESULTS)/3_place.odb
$(BUILD)/slack_place.tsv: STAGE_ODB = 3_place.odb
$(BUILD)/slack_cts.tsv: $(ORFS_RESULTS)/4_cts.odb
$(BUILD)/slack_cts.tsv: STAGE_ODB = 4_cts.odb
$(BUILD)/slack_cts.tsv: CLOCK_TREE = 1
$(BUILD)/slack_route.tsv: $(ORFS_RESULTS)/5_1_grt.odb
$(BUILD)/slack_route.tsv: STAGE_ODB = 5_1_grt.odb
$(BUILD)/slack_route.tsv: CLOCK_TREE = 1
$(BUILD)/slack_route.tsv: GLOBAL_ROUTE = 1
$(BUILD)/slack_final.tsv: $(ORFS_RESULTS)/6_final.odb $(ORFS_RESULTS)/6_final.spef
$(BUILD)/slack_final.tsv: STAGE_ODB = 6_final.odb
$(BUILD)/slack_final.tsv: CLOCK_TREE = 1
$(BUILD)/slack_final.tsv: SPEF = $(ORFS_RESULTS)/6_final.spef
$(BUILD)/slack_%.tsv: checks/stage_slack.tcl checks/stage_design.tcl checks/wire_load/apply.tcl $(LEVEL_SDC_FILES)
	BFR_ODB=$(ORFS_RESULTS)/$(STAGE_ODB) BFR_SDC=$(FLOW_SDC) BFR_CLOCK_TREE=$(CLOCK_TREE) BFR_GLOBAL_ROUTE=$(GLOBAL_ROUTE) \
	  BFR_SPEF=$(SPEF) BFR_LAYER_RC=$(LAYER_RC) BFR_WIRE_LOAD=$(STAGE_WIRE_LOAD) BFR_OUT=$@ \
	  $(PNR_RUN) checks/stage_slack.tcl > $(@:.tsv=.log) 2>&1 || (tail -20 $(@:.tsv=.log); exit 1)

define stage_margin
	tclsh checks/stage_margin.tcl $(BUILD)/slack_$(1).tsv $(BUILD)/slack_$(2).tsv $(3)
endef

margins: $(BUILD)/slack_synth.tsv $(BUILD)/slack_place.tsv
	$(call stage_margin,synth,place,$(SYNTH_MARGIN_PS))

margins-cts: $(BUILD)/slack_place.tsv $(BUILD)/slack_cts.tsv
	$(call stage_margin,place,cts,$(PLACE_MARGIN_PS))

margins-route: $(BUILD)/slack_cts.tsv $(BUILD)/slack_route.tsv $(BUILD)/slack_final.tsv
	$(call stage_margin,cts,route,$(CTS_MARGIN_PS))
	$(call stage_margin,route,final,$(GLOBAL_ROUTE_MARGIN_PS))

# every pair is measured and reported, and any miss fails the target
margins-all: $(foreach stage,$(STAGES),$(BUILD)/slack_$(stage).tsv)
	printf 'Stage margins of the worst 500 endpoints (make margins-all)\n\nDatabases: %s\nLayout: %s\nCommit: %s\n\n' $(patsubst $(PROJECT_DIR)/%,%,$(ORFS_RESULTS)) \
	  '$(MARGINS_LAYOUT)' "$$(git describe --always --dirty 2>/dev/null || echo 'not a git checkout')" > $(MARGINS_REPORT)
	for stage in $(STAGES); do \
	  echo "$$stage: $$(grep -h -E '^(worst slack max|tns max)' $(BUILD)/slack_$$stage.log | tr '\n' ' ')" >> $(MARGINS_REPORT); \
	done
	status=0; for pair in $(STAGE_PAIRS); do \
	  set -- $$(echo $$pair | tr : ' '); \
	  echo "$$1 to $$2:" >> $(MARGINS_REPORT); \
	  $(call stage_margin,$$1,$$2,$$3) >> $(MARGINS_REPORT) || status=1; \
	done; cat $(MARGINS_REPORT); exit $$status

# layout picture of the placed design
picture: $(PLACED_DEF)
	mkdir -p doc/images
	BFR_DEF=$(abspath $(PLACED_DEF)) BFR_IMAGE=$(PROJECT_DIR)/doc/images/$(LEVEL_IMAGE)placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads 1 flow/picture.tcl > $(BUILD)/picture.log 2>&1 || (tail -20 $(BUILD)/picture.log; exit 1)

# picture of the final layout, power straps hidden
picture-final: $(FINAL_DEF)
	mkdir -p doc/images
	BFR_DEF=$(abspath $(FINAL_DEF)) BFR_IMAGE=$(PROJECT_DIR)/doc/images/$(LEVEL_IMAGE)final.png BFR_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads 1 flow/picture.tcl > $(BUILD)/picture_final.log 2>&1 || (tail -20 $(BUILD)/picture_final.log; exit 1)

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# the whole sign-off from a clean checkout: the shared synthesis, then each level from its layout to
# sign-off, its own checks and its base-layer digest, both levels side by side
# (SIGNOFF_FLAGS=--record writes the run's figures to the record, --release applies the release bars)
SIGNOFF_FLAGS ?=
# the three levels are signed off side by side, so each run takes part of the machine
SIGNOFF_JOBS ?= 4
# each level's signoff run writes its reports here
SIGNOFF_OUT = build/signoff/$(LEVEL)
# checks of the shared RTL run at bfr's level alone
OWN_CHECKS_bfr = four-state unit-equiv report-delay report-delay-late report-delay-slot-late slot-mutants random-start \
  store-single-bad pin-order-bad spares-register-bad base-digest-bad macro-access-bad corner-hold-bad
OWN_CHECKS_bfr-tri = pin-order-bad base-digest-bad
OWN_CHECKS_bfr-fast = pin-order-bad base-digest-bad abstract-footprint abstract-footprint-bad power-period-bad
OWN_CHECKS ?= check-floorplan pin-order check-scan scan-shift rc-fit correlation correlation-capacitance utilization margins-all slvt-routed check-views check-views-liberty-mixed \
  clock-report hold-buffers hold-margin corner-hold standby-leakage crosstalk-check spares-check macro-access-check base-digest-check \
  power-summary power-summary-bad $(OWN_CHECKS_$(LEVEL))
OWN_OPEN_ITEMS ?= signoff/pending
# the open items of bfr-tri's own checks carry its prefix
OWN_PREFIX_bfr =
OWN_PREFIX_bfr-tri = tri-
OWN_PREFIX_bfr-fast = fast-
OWN_PREFIX = $(OWN_PREFIX_$(LEVEL))
OWN_KEYS_bfr = ^(?!tri-|fast-)
OWN_KEYS_bfr-tri = ^tri-
OWN_KEYS_bfr-fast = ^fast-
OWN_KEYS ?= $(OWN_KEYS_$(LEVEL))
own-checks: SCAN_DEF = $(FINAL_DEF)
own-checks: PIN_ORDER_DEF = $(FINAL_DEF)
own-checks: MARGINS_REPORT = $(LEVEL_RUNS)/stage_margins.txt
.PHONY: signoff-level $(addprefix signoff-,$(LEVELS))
signoff:
	$(MAKE) tech
	$(MAKE) LEVEL=bfr-fast tech
	$(MAKE) -j 2 synth-bfr synth-bfr-fast
	status=0; $(MAKE) -j 3 $(addprefix signoff-,$(LEVELS)) || status=1; exit $$status

# the two syntheses, one for each clock
.PHONY: synth-bfr synth-bfr-fast
synth-bfr:
	$(MAKE) --no-print-directory synth
synth-bfr-fast:
	$(MAKE) --no-print-directory LEVEL=bfr-fast synth

# The stock flow's make is not safe in parallel from a clean build (a stage's SDC comes with its
# database), so each level runs its own steps one at a time.
$(addprefix signoff-,$(LEVELS)): signoff-%:
	$(MAKE) -j 1 --no-print-directory LEVEL=$* signoff-level > $(dir $(SHARED_BUILD))signoff-$*.log 2>&1; status=$$?; \
	  grep -E '^(SIGNOFF|OWN CHECKS|  (pass|open|FAIL) )' $(dir $(SHARED_BUILD))signoff-$*.log | sed 's/^/$*: /'; exit $$status

signoff-level:
	$(MAKE) NUM_CORES=$(LAYOUT_CORES) place
	$(MAKE) NUM_CORES=$(LAYOUT_CORES) route
	$(MAKE) NUM_CORES=$(LAYOUT_CORES) finish
	$(MAKE) final
	$(MAKE) $(VIEW_LEF) $(VIEW_LIBS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); status=$$?; \
	  $(MAKE) own-verdict || status=1; exit $$status

own-checks: $(OWN_CHECKS)

# each own check alone, then the verdict against the open items
own-verdict:
	mkdir -p $(OWN_DIR)
	rm -f $(OWN_DIR)/status.tsv
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory SCAN_DEF=$(FINAL_DEF) PIN_ORDER_DEF=$(FINAL_DEF) MARGINS_REPORT=$(LEVEL_RUNS)/stage_margins.txt \
	    $$check > $(OWN_DIR)/$$check.log 2>&1; \
	  echo "$(OWN_PREFIX)$$check	$$?" >> $(OWN_DIR)/status.tsv; \
	done
	python3 checks/own_verdict.py $(OWN_DIR)/status.tsv $(OWN_OPEN_ITEMS) '$(OWN_KEYS)'

# continuous integration: bench, coverage and mutants, the model's self-tests, then each level's flow
ci: ci-function ci-model ci-flow ci-flow-tri ci-flow-fast

ci-function:
	signoff run signoff/bfr.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

ci-model:
	python3 model/test_model.py

ci-flow-tri:
	$(MAKE) LEVEL=bfr-tri ci-flow

ci-flow-fast:
	$(MAKE) LEVEL=bfr-fast ci-flow

# placement, its checks, equivalence and the early sign-off
ci-flow:
	$(MAKE) tech
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) placed
	$(MAKE) check-constraints
	$(MAKE) check-floorplan
	$(MAKE) pin-order
	$(MAKE) check-scan
	$(MAKE) slvt
	$(MAKE) equivalence
	$(MAKE) early

clean-flow:
	rm -rf $(BUILD)

# own checks beyond sign-off: four-state reset, scan shift, RC fit, correlation, utilization
OWN_DIR ?= $(BUILD)/ownchecks
ROUTED_ODB ?= $(FINAL_DIR)/bfr_top.odb
ROUTED_NETLIST ?= $(FINAL_DIR)/bfr_top.v
CHAIN_SUMMARY ?= $(FINAL_DIR)/scan_chain_summary.tsv
GROUTED_ODB ?= $(ORFS_RESULTS)/5_1_grt.odb
LAYER_RC ?= flow/layer_rc.tcl
FITTED_RC = $(OWN_DIR)/rc_fit/layer_rc.tcl
# global route into the routed design, the same margin as the stage check
ROUTE_MARGIN_PS = $(GLOBAL_ROUTE_MARGIN_PS)

.PHONY: own-verdict four-state scan-shift rc-fit correlation-tables correlation correlation-capacitance utilization

include tools/own_checks.mk

FOUR_STATE_DIR = $(OWN_DIR)/four_state
FOUR_STATE_REPORT ?= $(LEVEL_RUNS)/four_state.txt
FOUR_STATE_RTL ?= $(PROJECT_DIR)/rtl
FOUR_STATE_BENCH ?= $(PROJECT_DIR)/checks/four_state
FOUR_STATE_FILES = $(patsubst $(PROJECT_DIR)/rtl/%,$(FOUR_STATE_RTL)/%,$(SOURCES)) \
  $(addprefix $(PROJECT_DIR)/,tb/models/ICGx2_ASAP7_75t_R.sv tb/models/fakeram7_128x64.sv tb/models/fakeram_256x64.sv) \
  $(addprefix $(FOUR_STATE_BENCH)/,bfr_gate_probe.sv bfr_four_state_tb.sv)

four-state:
	rm -f $(FOUR_STATE_REPORT)
	mkdir -p $(FOUR_STATE_DIR)
	$(call simulate_four_state,$(FOUR_STATE_DIR),$(FOUR_STATE_REPORT))
	grep -q '^result: pass' $(FOUR_STATE_REPORT)

# report delay bench in both reg_clk phases
REPORT_DELAY_DIR = build/report_delay
REPORT_DELAY_BENCH = $(addprefix $(PROJECT_DIR)/,tb/models/ICGx2_ASAP7_75t_R.sv tb/models/fakeram7_128x64.sv \
  tb/models/fakeram_256x64.sv tb_extra/bfr_report_delay_tb.sv)
REPORT_LATE_DIR = $(REPORT_DELAY_DIR)/late
REPORT_LATE_FILES = $(patsubst $(PROJECT_DIR)/rtl/%,$(abspath $(REPORT_LATE_DIR))/rtl/%,$(SOURCES)) $(REPORT_DELAY_BENCH)

.PHONY: report-delay report-delay-late

report-delay:
	mkdir -p $(REPORT_DELAY_DIR)
	$(call simulate_report_delay,$(REPORT_DELAY_DIR),$(SOURCES) $(REPORT_DELAY_BENCH),0)
	$(call simulate_report_delay,$(REPORT_DELAY_DIR),$(SOURCES) $(REPORT_DELAY_BENCH),1)
	for phase in 0 1; do \
	  test "$$(cat $(REPORT_DELAY_DIR)/sim_$$phase.status)" = 0 && grep -q '^BENCH PASS' $(REPORT_DELAY_DIR)/sim_$$phase.log || exit 1; \
	done

# a copy of the RTL with one more register on the store event must fail the delay check itself
report-delay-late:
	rm -rf $(REPORT_LATE_DIR) && mkdir -p $(REPORT_LATE_DIR)
	cp -r rtl $(REPORT_LATE_DIR)/rtl
	patch -d $(REPORT_LATE_DIR) -p1 < tests/faults/report_store_late.patch
	$(call simulate_report_delay,$(REPORT_LATE_DIR),$(REPORT_LATE_FILES),0)
	test "$$(cat $(REPORT_LATE_DIR)/sim_0.status)" != 0
	grep -q 'irq set at t + 4, expected t + 2: FAIL' $(REPORT_LATE_DIR)/sim_0.log
	grep -q '^BENCH FAIL' $(REPORT_LATE_DIR)/sim_0.log

SCAN_SHIFT_DIR = $(OWN_DIR)/scan_shift
SCAN_SHIFT_REPORT ?= $(LEVEL_RUNS)/scan_shift.txt
SCAN_SHIFT_MODELS = $(addprefix $(PROJECT_DIR)/tb/models/,ICGx2_ASAP7_75t_R.sv fakeram7_128x64.sv fakeram_256x64.sv)

scan-shift:
	rm -f $(SCAN_SHIFT_REPORT)
	rm -rf $(SCAN_SHIFT_DIR) && mkdir -p $(SCAN_SHIFT_DIR)
	python3 checks/scan_shift/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(SCAN_SHIFT_DIR)/models ICGx2_ASAP7_75t_R
	BFR_USED_SPARES=$(USED_SPARES) python3 checks/scan_shift/chains.py trace $(ROUTED_NETLIST) $(SCAN_SHIFT_DIR)
	$(call simulate_scan_shift,$(SCAN_SHIFT_DIR),$(ROUTED_NETLIST))
	python3 checks/scan_shift/chains.py judge $(SCAN_SHIFT_DIR) $(SCAN_SHIFT_DIR)/sim.log $(SCAN_SHIFT_REPORT) $(CHAIN_SUMMARY)

RC_FIT_DIR = $(OWN_DIR)/rc_fit
RC_FIT_REPORT ?= $(LEVEL_RUNS)/rc_fit.txt

# extraction with OpenRCX in the open tool, as sign-off runs it
rc-fit: $(FINAL_DEF)
	rm -f $(RC_FIT_REPORT)
	mkdir -p $(RC_FIT_DIR)
	BFR_ROUTED_DEF=$(FINAL_DEF) BFR_OUT=$(RC_FIT_DIR) openroad -exit -no_init -threads $(NUM_CORES) checks/rc_fit/extract.tcl \
	  > $(RC_FIT_DIR)/extract.log 2>&1 || (tail -20 $(RC_FIT_DIR)/extract.log; exit 1)
	python3 checks/rc_fit/fit_rc.py $(FINAL_DEF) $(RC_FIT_DIR)/routed.spef $(PLATFORM_DIR)/setRC.tcl $(FITTED_RC) $(RC_FIT_REPORT)

CORRELATION_DIR = $(OWN_DIR)/correlation
CORRELATION_REPORT ?= $(LEVEL_RUNS)/correlation.txt
CORRELATION_CAPACITANCE_REPORT ?= $(LEVEL_RUNS)/correlation_capacitance.txt
CORRELATION_SPEF ?= $(RC_FIT_DIR)/routed.spef

# the estimates use the RC just fitted to the same routed design, and the capacitance error is split
# into its length and per-length parts, with the estimates tried against it
CORRELATION_TABLE ?= $(LEVEL_RUNS)/correlation_table.txt
CORRELATION_ATTEMPTS ?= $(LEVEL_RUNS)/correlation_attempts.txt

correlation-tables: rc-fit
	rm -rf $(CORRELATION_DIR)
	mkdir -p $(CORRELATION_DIR)
	BFR_ODB=$(GROUTED_ODB) BFR_SDC=$(FLOW_SDC) BFR_LAYER_RC=$(FITTED_RC) \
	  BFR_NETS_OUT=$(CORRELATION_DIR)/estimated_nets.tsv BFR_SLACK_OUT=$(CORRELATION_DIR)/estimated_slack.tsv \
	  $(PNR_RUN) checks/correlation/parasitics.tcl > $(CORRELATION_DIR)/estimated.log 2>&1 || (tail -20 $(CORRELATION_DIR)/estimated.log; exit 1)
	BFR_ODB=$(ROUTED_ODB) BFR_SDC=$(FLOW_SDC) BFR_SPEF=$(CORRELATION_SPEF) \
	  BFR_NETS_OUT=$(CORRELATION_DIR)/extracted_nets.tsv BFR_SLACK_OUT=$(CORRELATION_DIR)/extracted_slack.tsv \
	  $(PNR_RUN) checks/correlation/parasitics.tcl > $(CORRELATION_DIR)/extracted.log 2>&1 || (tail -20 $(CORRELATION_DIR)/extracted.log; exit 1)
	rm -f $(CORRELATION_TABLE) $(CORRELATION_ATTEMPTS)
	BFR_ODB=$(GROUTED_ODB) BFR_SDC=$(FLOW_SDC) BFR_LAYER_RC=$(FITTED_RC) BFR_OUT=$(CORRELATION_DIR)/gr_lengths.tsv \
	  $(PNR_RUN) checks/correlation/gr_lengths.tcl > $(CORRELATION_DIR)/gr_lengths.log 2>&1 || (tail -20 $(CORRELATION_DIR)/gr_lengths.log; exit 1)
	BFR_ODB=$(GROUTED_ODB) BFR_SDC=$(FLOW_SDC) BFR_LAYER_RC=$(FITTED_RC) BFR_FORECAST=1 \
	  BFR_NETS_OUT=$(CORRELATION_DIR)/forecast_nets.tsv BFR_SLACK_OUT=$(CORRELATION_DIR)/forecast_slack.tsv \
	  $(PNR_RUN) checks/correlation/parasitics.tcl > $(CORRELATION_DIR)/forecast.log 2>&1 || (tail -20 $(CORRELATION_DIR)/forecast.log; exit 1)
	python3 checks/correlation/decompose.py $(FINAL_DEF) $(FITTED_RC) $(CORRELATION_DIR)/gr_lengths.tsv \
	  $(CORRELATION_DIR)/estimated_nets.tsv $(CORRELATION_DIR)/extracted_nets.tsv $(CORRELATION_DIR)/table.tsv $(CORRELATION_TABLE)
	python3 checks/correlation/attempts.py $(CORRELATION_DIR)/table.tsv $(CORRELATION_DIR)/gr_lengths.tsv \
	  $(ORFS_RESULTS)/route.guide $(FITTED_RC) $(CORRELATION_DIR)/forecast_nets.tsv $(CORRELATION_ATTEMPTS)
	tclsh checks/stage_margin.tcl $(CORRELATION_DIR)/estimated_slack.tsv $(CORRELATION_DIR)/extracted_slack.tsv $(ROUTE_MARGIN_PS) \
	  > $(CORRELATION_DIR)/margin.txt; echo $$? >> $(CORRELATION_DIR)/margin.txt
	sha256sum $(FINAL_DEF) > $(CORRELATION_DIR)/final_def.sha256

# the slack agreement, the estimates' coverage and the stage margin, then the capacitance share alone
correlation: correlation-tables
	rm -f $(CORRELATION_REPORT)
	python3 checks/correlation/compare.py $(CORRELATION_DIR) $(CORRELATION_REPORT) agreement $(FINAL_DEF)

correlation-capacitance:
	rm -f $(CORRELATION_CAPACITANCE_REPORT)
	python3 checks/correlation/compare.py $(CORRELATION_DIR) $(CORRELATION_CAPACITANCE_REPORT) capacitance $(FINAL_DEF)


# the flow reads the level's fit (flow/layer_rc.tcl, flow/layer_rc_tri.tcl); a new fit replaces it only by this target
layer-rc: rc-fit
	cp $(FITTED_RC) $(LAYER_RC)

UTILIZATION_REPORT ?= $(LEVEL_RUNS)/utilization.txt

utilization:
	rm -f $(UTILIZATION_REPORT)
	mkdir -p $(OWN_DIR)
	BFR_ODB=$(ROUTED_ODB) BFR_CONFIG=$(FLOW_CONFIG) BFR_REPORT=$(UTILIZATION_REPORT) \
	  $(PNR_RUN) checks/correlation/utilization.tcl > $(OWN_DIR)/utilization.log 2>&1; status=$$?; tail -14 $(OWN_DIR)/utilization.log; exit $$status

include analysis.mk
include views.mk
include checks/hold_margin.mk
include checks/unit_equiv/unit_equiv.mk
include tools/unit_equiv.mk
include tests/tests.mk

# release 1.2's own targets: the macro clock schedule, hold buffers and standby leakage
.PHONY: clock-report hold-buffers standby-leakage spares-check spares-register-bad
MACRO_LEAD_MIN_PS = 30
HOLD_BUFFER_LIMIT = 2000
STANDBY_LIMIT_MW = $(if $(filter bfr-fast,$(LEVEL)),0.50,0.33)

clock-report: $(FINAL_DEF)
	mkdir -p $(OWN_DIR)/clock
	for corner in SS FF; do \
	  BFR_CORNER=$$(case $$corner in SS) echo slow;; FF) echo fast;; esac) BFR_ODB=$(ROUTED_ODB) BFR_SDC=$(FUNC_SDC) \
	    BFR_SPEF=$(FINAL_DIR)/bfr_top.spef BFR_LEAD_OUT=$(LEVEL_RUNS)/macro_clock_$$corner.tsv BFR_LEAD_MIN=$(MACRO_LEAD_MIN_PS) \
	    $(PNR_RUN) checks/clock_report.tcl > $(OWN_DIR)/clock/clock_$$corner.log 2>&1 \
	    || { tail -20 $(OWN_DIR)/clock/clock_$$corner.log; exit 1; }; \
	  grep '^clock_report:' $(OWN_DIR)/clock/clock_$$corner.log; \
	done

# the spare cells of the routed design by group, for the integration notes
spares-check: $(FINAL_DEF)
	mkdir -p $(OWN_DIR)
	$(MAKE) --no-print-directory spares SPARE_ODB=$(ROUTED_ODB) SPARE_LIST=$(OWN_DIR)/spares.tsv
	(echo '# spare cells of the routed design, written by make spares-check (flow/spare_list.tcl)'; cat $(OWN_DIR)/spares.tsv) > $(LEVEL_RUNS)/spares.tsv

# the same list with every spare flip-flop taken, as by an ECO, must fail on the flip-flops beside the
# register block
SPARES_BAD_DIR = $(OWN_DIR)/spares_bad
spares-register-bad: $(FINAL_DEF)
	mkdir -p $(SPARES_BAD_DIR)
	$(MAKE) --no-print-directory spares SPARE_ODB=$(ROUTED_ODB) SPARE_LIST=$(SPARES_BAD_DIR)/all.tsv > /dev/null
	awk -F '\t' 'NR == 1 || $$3 ~ /^SDFH/ {print $$2 "\tspare flip-flop"}' $(SPARES_BAD_DIR)/all.tsv > $(SPARES_BAD_DIR)/used.tsv
	! $(MAKE) --no-print-directory spares SPARE_ODB=$(ROUTED_ODB) SPARE_LIST=$(SPARES_BAD_DIR)/taken.tsv USED_SPARES=$(abspath $(SPARES_BAD_DIR))/used.tsv \
	  > $(SPARES_BAD_DIR)/taken.log 2>&1
	grep 'free flip-flops within 20 um of the register block' $(SPARES_BAD_DIR)/taken.log
	grep -q '0 free flip-flops within 20 um of the register block.s reg_clk leaf pins, 4 needed' $(SPARES_BAD_DIR)/taken.log

hold-buffers: $(FINAL_DEF)
	python3 checks/hold_buffers/count.py $(ROUTED_NETLIST) $(HOLD_BUFFER_LIMIT) $(LEVEL_RUNS)/hold_buffers.txt

# leakage of the standard cells with no activity at SS, taps, fill and decap included
standby-leakage: $(ANALYSIS_DIR)/standby_SS.tsv
	awk -F '\t' '$$1 ~ /^leakage_(LVT|RVT|SLVT|physical)_mw$$/ {sum += $$2; parts++} \
	  END {if (parts != 4) {print "standby leakage: " parts " of 4 parts in $<"; exit 1} \
	  printf "standby leakage at SS: %.4f mW, limit $(STANDBY_LIMIT_MW) mW\n", sum; if (sum > $(STANDBY_LIMIT_MW)) exit 1}' $<
include digest.mk
