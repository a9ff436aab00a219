# Commands of the team's tools. Everything that names them stays in this folder.

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

# layout scripts with OpenROAD commands run in the place-and-route tool, and time on plain tables
# where they source this hook
export TOOL_PLAIN_TCL = $(PROJECT_DIR)/tools/hooks/plain_timing.tcl
export TOOL_FORECAST_TCL = $(PROJECT_DIR)/tools/hooks/forecast.tcl
PNR_RUN = $(LAYPNR) -exit -no_init -threads $(NUM_CORES)

# synthesis
$(SYNTH_NETLIST): $(SHARED_STAMP_DIR)/synth.sha256 $(TECH_MK)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(DESIGN_JSON) $(FLOW_SDC) $(PLATFORM_DIR) $(TECH_DIR) $(SYNTH_DIR) \
	  $(SYNTH_CORES) $(WIRE_LOAD) $(VT_LIST) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-046|cells in all" $(SYNTH_DIR)/synth.log
	grep -A1 "^Module bfr_top" $(SYNTH_DIR)/synth.log

# place and route through the stock flow, with the synthesized netlist in place of its own synthesis
ORFS_RESULTS = $(ORFS_HOME)/results/asap7/bfr/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(ORFS_HOME) \
  OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
  NUM_CORES=$(LAYOUT_CORES) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  CTS_BUF_LIST="$(CTS_BUF_LIST)" \
  TOOL_FLOORPLAN_TCL=$(PROJECT_DIR)/tools/hooks/floorplan.tcl \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc \
  $(foreach hook,$(wildcard $(PROJECT_DIR)/flow/*.tcl $(PROJECT_DIR)/tools/hooks/*.tcl),-o $(hook))

# a netlist that changed in content starts the layout afresh, since the flow's make is told that its
# input never changes
$(ORFS_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	if cmp -s $(SYNTH_NETLIST) $@; then touch $@; else \
	  rm -rf $(ORFS_HOME) && mkdir -p $(ORFS_RESULTS) && cp $(SYNTH_NETLIST) $@; fi
	echo 'source $(PROJECT_DIR)/$(FLOW_SDC)' > $(ORFS_RESULTS)/1_2_yosys.sdc

flow-%: $(ORFS_RESULTS)/1_2_yosys.v
	python3 flow/restart.py $(FLOW_CONFIG) $(ORFS_RESULTS) $(STAMP_DIR) $(LEVEL_SDC_FILES) tools/hooks/floorplan.tcl
	$(ORFS) $*

# placed database as DEF and netlists for the checks
$(PLACED_DEF): $(ORFS_RESULTS)/3_place.odb flow/export_placed.tcl
	BFR_ODB=$(ORFS_RESULTS)/3_place.odb BFR_OUT=$(BUILD) $(PNR_RUN) flow/export_placed.tcl > $(BUILD)/export_placed.log 2>&1 \
	  || (tail -20 $(BUILD)/export_placed.log; exit 1)

# checks on the placed design
define run_check
	$(PNR_RUN) $(1) > $(2) 2>&1; status=$$?; tail -40 $(2); exit $$status
endef

# equivalence of the placed netlist and the RTL
EQ_DIR = $(realpath $(BUILD))/eqcheck
EQ_LIBS = $(foreach vt,$(VT_LIST),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
SOURCES = $(shell python3 -c 'import json,os,sys; d=json.load(open(sys.argv[1])); r=os.path.dirname(os.path.abspath(sys.argv[1])); print(" ".join(os.path.join(r,f) for f in d["files"]))' $(DESIGN_JSON))

equivalence: $(PLACED_DEF)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top bfr_top $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(SOURCES) > $(EQ_DIR)/ref.log 2>&1 \
	  || (tail -20 $(EQ_DIR)/ref.log; exit 1)
	cp $(BUILD)/placed_eq.v $(EQ_DIR)/in/placed.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/placed.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'bfr_top'" \
	  "verilog_design2_top: 'bfr_top'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "reset: {core_rst_n: 0, reg_rst_n: 0, mac_rst_n: 0}" \
	  "reset_cycles: 8" \
	  "coarse_cells: true" \
	  "clock: ['core_clk', 'mac_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: 540" \
	  "report_json: 'report.json'" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -15 eqcheck.log; exit $$status

comma := ,
space := $(empty) $(empty)

# versions for the base-layer digest, given without the tools' names
PNR_VERSION = $(shell $(LAYPNR) --version 2>/dev/null | head -1 | cut -d' ' -f2-)
SYNTH_VERSION = $(shell $(GATESYN) --version 2>/dev/null | head -1 | cut -d' ' -f2-)
