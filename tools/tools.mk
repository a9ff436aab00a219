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

# global-route overflow and detailed-route violations, read from the layout's own logs: the figures
# go to the level's runs folder and the log lines they rest on to the tools' excerpts
ROUTE_LOGS ?= $(ORFS_HOME)/logs/asap7/bfr/base
ROUTE_COUNTS ?= $(LEVEL_RUNS)/route_counts.txt
ROUTE_EXCERPT ?= tools/excerpts/$(LEVEL_IMAGE)route_counts.txt

route-counts:
	@set -e; grt=$(ROUTE_LOGS)/5_1_grt.log; drt=$(ROUTE_LOGS)/5_2_route.log; fin=$(ROUTE_LOGS)/5_3_fillcell.log; \
	for log in $$grt $$drt $$fin; do test -s $$log || { echo "route-counts: $$log is missing or empty"; exit 1; }; done; \
	first=$$(grep -n "GRT-9038\] Overflow of the first routes" $$grt | tail -1); \
	main=$$(grep -n "GRT-9038\] Overflow: " $$grt | head -1); \
	total=$$(awk '/GRT-0096\] Final congestion report/ {found = 1} found && /^Total / {print NR ":" $$0; exit}' $$grt); \
	routed=$$(grep -n "DRT-0198\] Complete detail routing" $$drt | tail -1); \
	markers=$$(grep -n "DRT-0199\]   Number of violations" $$drt | tail -1); \
	eco=$$(grep -n "^eco: " $$fin | grep -E "nothing to repair|nets rerouted" | tail -1); \
	for found in "$$first" "$$main" "$$total" "$$routed" "$$markers" "$$eco"; do \
	  test -n "$$found" || { echo "route-counts: a line that the counts rest on is missing from $(ROUTE_LOGS)"; exit 1; }; done; \
	overflow=$$(echo "$$total" | awk '{print $$NF}'); \
	before=$$(echo "$$main" | sed -E 's/.*Overflow: ([0-9]+) tracks on ([0-9]+) gcell edges.*/\1 \2/' \
	  | awk 'NF == 2 && $$1 ~ /^[0-9]+$$/ && $$2 ~ /^[0-9]+$$/ {print $$1 ($$1 == 1 ? " track on " : " tracks on ") $$2 ($$2 == 1 ? " edge" : " edges")}'); \
	test -n "$$before" || { echo "route-counts: unparsed overflow line in $(ROUTE_LOGS)"; exit 1; }; \
	count=$$(echo "$$markers" | sed -E 's/.*= *([0-9]+)\.?$$/\1/'); \
	case "$$overflow$$count" in *[!0-9]*|'') echo "route-counts: unparsed line in $(ROUTE_LOGS)"; exit 1;; esac; \
	case "$$eco" in *"nothing to repair"*) eco_count="none, the last repair changed no wire"; eco_drt="";; \
	  *) eco_drt=$$(awk -v from=$${eco%%:*} 'NR > from && /DRT-0199\]   Number of violations/ {line = NR ":" $$0} END {print line}' $$fin); \
	     test -n "$$eco_drt" || { echo "route-counts: the last repair rerouted nets but its detailed route reports no count"; exit 1; }; \
	     eco_count="$$(echo "$$eco_drt" | sed -E 's/.*= *([0-9]+)\.?$$/\1/') after its incremental route";; esac; \
	mkdir -p $(dir $(ROUTE_COUNTS)) $(dir $(ROUTE_EXCERPT)); \
	commit=$$(git rev-parse --short HEAD 2>/dev/null || echo "not a checkout"); \
	{ echo "generated by make route-counts at commit $$commit from the layout logs in $(patsubst $(PROJECT_DIR)/%,%,$(ROUTE_LOGS))"; \
	  echo "level                              $(LEVEL)"; \
	  echo "global-route overflow, final       $$overflow"; \
	  echo "overflow before the extra passes   $$before"; \
	  echo "detailed-route violations, final   $$count"; \
	  echo "violations after the last repair   $$eco_count"; } > $(ROUTE_COUNTS); \
	{ echo "Route counts of $(LEVEL), generated by make route-counts at commit $$commit from the logs in $(patsubst $(PROJECT_DIR)/%,%,$(ROUTE_LOGS)) (file:line)"; echo; \
	  echo "5_1_grt.log:$$first"; echo "5_1_grt.log:$$main"; echo "5_1_grt.log:$$total"; \
	  echo "5_2_route.log:$$markers"; echo "5_2_route.log:$$routed"; echo "5_3_fillcell.log:$$eco"; \
	  test -z "$$eco_drt" || echo "5_3_fillcell.log:$$eco_drt"; } > $(ROUTE_EXCERPT); \
	cat $(ROUTE_COUNTS)
