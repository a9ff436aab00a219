# ECO 1, the report interrupt, made on the routed database of release 1.0
# The frozen RTL, bench and scripts stay as they are. The patches in eco/ are applied to a copy, which
# is synthesized for equivalence and simulated by the bench, and a layout script changes the routed
# release 1.0 database into release 1.1.

ECO_DIR = build/eco1

# the patched synthesis below is a make of its own in the ECO's folder, which must not see these rules
ifneq ($(BUILD),$(ECO_DIR)/bfr)
ECO_SRC = $(ECO_DIR)/src
ECO_JSON = $(ECO_SRC)/design.json
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb design.json checks/four_state
ECO_SYNTH_NETLIST = $(ECO_DIR)/bfr/synth/bfr_top.v
ECO_RESULTS = $(ORFS_HOME)/results/asap7/bfr/eco1
ECO_FINAL_DIR = $(ECO_DIR)/final
ECO_FINAL_DEF = $(ECO_FINAL_DIR)/bfr_top.def
ECO_SCRIPTS = $(wildcard flow/eco1/*.tcl)

.PHONY: eco-sources eco-synth eco1 eco1-layout

$(STAMP_DIR)/eco_sources.sha256: always
	mkdir -p $(@D)
	find $(ECO_COPIED) $(ECO_PATCHES) -type f | sort | xargs sha256sum > $@.$$$$.new; cmp -s $@.$$$$.new $@ || mv $@.$$$$.new $@; rm -f $@.$$$$.new

# the patched copy of the sources
eco-sources: $(ECO_JSON)

# Synthesis reads a design list's files from its own folder and sign-off from the project's root, so
# sign-off gets a second list that names the patched copies from the root.
ECO_SIGNOFF_JSON = $(ECO_DIR)/design.json

$(ECO_JSON): $(STAMP_DIR)/eco_sources.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/checks
	cp -r rtl tb design.json $(ECO_SRC)/
	cp -r checks/four_state $(ECO_SRC)/checks/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [sys.argv[3] + name for name in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[3] + name for name in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $@ $(ECO_SIGNOFF_JSON) $(ECO_SRC)/

# the patched RTL, synthesized as release 1.0 was: sign-off proves the ECO netlist equal to it
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_JSON)
	$(MAKE) --no-print-directory BUILD=$(ECO_DIR)/bfr DESIGN_JSON=$(ECO_JSON) RTL_FILES='$(ECO_SRC)/rtl/*.sv' synth

# the layout change on the routed release 1.0 database, then the flow's final report and GDS merge
eco1: $(ECO_FINAL_DEF)

eco1-layout: $(ECO_RESULTS)/6_1_fill.odb

# the script builds the gates of the RTL patch, so it is redone when either changes
# Its routing depends on the thread count, which is pinned like the flow's.
ECO_CORES := 4
$(ECO_RESULTS)/6_1_fill.odb: NUM_CORES = $(ECO_CORES)
$(ECO_RESULTS)/6_1_fill.odb: $(FINAL_DEF) eco/report_irq_rtl.patch $(ECO_SCRIPTS) constraints/bfr_flow.sdc constraints/bfr_common.sdc
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	BFR_START_ODB=$(FINAL_DIR)/bfr_top.odb BFR_START_SPEF=$(FINAL_DIR)/bfr_top.spef BFR_START_CHAINS=$(FINAL_DIR)/scan_chains.tsv \
	  BFR_SDC=constraints/bfr_flow.sdc BFR_OUT=$(ECO_RESULTS) BFR_LAYER_RC=$(LAYER_RC) \
	  BFR_DONT_USE="$(DONT_USE_CELLS)" \
	  $(PNR_RUN) flow/eco1/report_irq.tcl > $(ECO_RESULTS)/eco1.log 2>&1 || (tail -40 $(ECO_RESULTS)/eco1.log; exit 1)
	grep '^eco1:' $(ECO_RESULTS)/eco1.log

$(ECO_FINAL_DEF): $(ECO_RESULTS)/6_1_fill.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco1 do-6_report do-gds
	mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL_DIR)/bfr_top.odb
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_DIR)/bfr_top.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL_DIR)/bfr_top.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL_DIR)/bfr_top.spef
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_FINAL_DIR)/bfr_top.sdc
	cp $(ECO_RESULTS)/scan_chains.tsv $(ECO_RESULTS)/scan_chain_summary.tsv $(ECO_FINAL_DIR)/
	cp $(ECO_RESULTS)/6_final.def $@


# the patched bench on the patched RTL, in continuous integration
.PHONY: ci-eco
ci-eco: $(ECO_JSON)
	signoff run signoff/bfr_eco1.toml --only design,bench --out build/signoff/eco1_function

# ECO 1 after release 1.0: its layout, views, sign-off and own checks
.PHONY: eco1-signoff
eco1-signoff:
	$(MAKE) eco-sources
	$(MAKE) eco-synth
	$(MAKE) NUM_CORES=$(LAYOUT_CORES) eco1
	$(MAKE) eco1-views-built
	signoff run signoff/bfr_eco1.toml --out build/signoff/eco1 $(SIGNOFF_FLAGS); status=$$?; \
	  $(MAKE) eco1-own-verdict || status=1; exit $$status

# hand-off views of the ECO design, built and checked by the rules of release 1.0's views
ECO_VIEWS_DIR = $(ECO_DIR)/views
ECO_VIEWS_VARS = FINAL_DIR=$(ECO_FINAL_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) COMMITTED_VIEWS_DIR=views/eco1 \
  VIEWS_RTL_DIR=$(ECO_SRC)/rtl VIEWS_DESIGN_JSON=$(ECO_JSON) VIEWS_SIGNOFF_CONFIG=signoff/bfr_eco1.toml \
  VIEWS_EQ_HINTS=$(ECO_DIR)/bfr/synth/stages
.PHONY: eco1-views eco1-views-built eco1-check-views eco1-commit-views

eco1-views-built: $(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory $(ECO_VIEWS_VARS) $(ECO_VIEWS_DIR)/bfr_top.lef $(foreach corner,SS TT FF,$(ECO_VIEWS_DIR)/bfr_top_$(corner).lib)

eco1-views: $(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory $(ECO_VIEWS_VARS) views VIEWS_RUN='$(VIEWS_RUN)'

eco1-check-views: $(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory $(ECO_VIEWS_VARS) check-views

eco1-commit-views: $(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory $(ECO_VIEWS_VARS) commit-views VIEWS_RUN='$(VIEWS_RUN)'

# the project's own checks on the ECO design; stage margins and correlation belong to release 1.0's flow
ECO_OWN_DIR = $(ECO_DIR)/own
ECO_REPORTS = runs/eco1
ECO_OWN_CHECKS = eco1-check-floorplan eco1-check-scan eco1-scan-shift eco1-four-state eco1-utilization eco1-slvt-routed eco1-check-views
.PHONY: eco1-own-checks eco1-own-verdict $(filter-out eco1-check-views,$(ECO_OWN_CHECKS))

eco1-own-checks: $(ECO_OWN_CHECKS)

eco1-own-verdict:
	$(MAKE) --no-print-directory own-verdict OWN_CHECKS="$(ECO_OWN_CHECKS)" OWN_DIR=$(ECO_OWN_DIR) OWN_KEYS='^eco1-' 

eco1-check-floorplan: $(ECO_FINAL_DEF)
	mkdir -p $(ECO_OWN_DIR) $(ECO_REPORTS)
	BFR_DEF=$(ECO_FINAL_DEF) BFR_CONFIG=flow/config.mk BFR_REPORT=$(ECO_REPORTS)/floorplan_check.txt \
	  $(call run_check,checks/check_floorplan.tcl,$(ECO_OWN_DIR)/check_floorplan.log)

eco1-check-scan: $(ECO_FINAL_DEF)
	mkdir -p $(ECO_OWN_DIR) $(ECO_REPORTS)
	BFR_DEF=$(ECO_FINAL_DEF) BFR_CHAINS=$(ECO_FINAL_DIR)/scan_chains.tsv BFR_CHAIN_SUMMARY=$(ECO_FINAL_DIR)/scan_chain_summary.tsv \
	  BFR_REPORT=$(ECO_REPORTS)/scan_check.txt $(call run_check,checks/check_scan.tcl,$(ECO_OWN_DIR)/check_scan.log)

eco1-scan-shift: $(ECO_FINAL_DEF)
	mkdir -p $(ECO_REPORTS)
	$(MAKE) --no-print-directory scan-shift ROUTED_NETLIST=$(ECO_FINAL_DIR)/bfr_top.v CHAIN_SUMMARY=$(ECO_FINAL_DIR)/scan_chain_summary.tsv \
	  SCAN_SHIFT_DIR=$(ECO_OWN_DIR)/scan_shift SCAN_SHIFT_REPORT=$(ECO_REPORTS)/scan_shift.txt

eco1-four-state: $(ECO_JSON)
	mkdir -p $(ECO_REPORTS)
	$(MAKE) --no-print-directory four-state FOUR_STATE_RTL=$(abspath $(ECO_SRC)/rtl) FOUR_STATE_BENCH=$(abspath $(ECO_SRC)/checks/four_state) \
	  FOUR_STATE_DIR=$(ECO_OWN_DIR)/four_state \
	  FOUR_STATE_REPORT=$(ECO_REPORTS)/four_state.txt

eco1-utilization: $(ECO_FINAL_DEF)
	mkdir -p $(ECO_REPORTS)
	$(MAKE) --no-print-directory utilization ROUTED_ODB=$(ECO_FINAL_DIR)/bfr_top.odb OWN_DIR=$(ECO_OWN_DIR) UTILIZATION_REPORT=$(ECO_REPORTS)/utilization.txt

eco1-slvt-routed: $(ECO_FINAL_DEF)
	mkdir -p $(ECO_REPORTS)
	python3 checks/slvt_share.py $(ECO_FINAL_DEF) $(ECO_REPORTS)/slvt_share.txt

endif
