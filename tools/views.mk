# equivalence of the final netlist of the views and the RTL

# the timing models' sessions source this after the plain-timing hook
export TOOL_VIEWS_TCL = $(PROJECT_DIR)/tools/hooks/views_timing.tcl
$(VIEW_LIBS): tools/hooks/views_timing.tcl

# The checker refuses a path through a symbolic link, and build/ is one.
VIEWS_EQ_DIR ?= $(shell readlink -m $(VIEWS_DIR))/equivalence
VIEWS_EQ_NETLIST ?= $(VIEW_NETLIST)
VIEWS_EQ_CORES ?= $(NUM_CORES)
VIEWS_EQ_HINTS ?= $(SYNTH_DIR)/stages

.PHONY: check-views-netlist check-views-netlist-bad
check-views-netlist: $(VIEWS_EQ_NETLIST)
	test -n "$(VIEWS_RTL_FILES)"
	ls $(VIEWS_RTL_FILES) > /dev/null
	rm -rf $(VIEWS_EQ_DIR) && mkdir -p $(VIEWS_EQ_DIR)/in
	$(GATESYN) ref --top bfr_top $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(VIEWS_EQ_DIR)/in/findings.txt -o $(VIEWS_EQ_DIR)/in/ref.v $(VIEWS_RTL_FILES) > $(VIEWS_EQ_DIR)/ref.log 2>&1 \
	  || (tail -20 $(VIEWS_EQ_DIR)/ref.log; exit 1)
	python3 checks/views/eq_netlist.py $(VIEWS_EQ_NETLIST) $(VIEWS_EQ_DIR)/in/final.v $(USED_SPARES)
	$(if $(VIEWS_EQ_HINTS),cp -r $(VIEWS_EQ_HINTS) $(VIEWS_EQ_DIR)/in/stages)
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/final.v', 'in/ref.v.boxes']" \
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
	  $(if $(VIEWS_EQ_HINTS),"hints: ['in/stages']") \
	  "threads: $(VIEWS_EQ_CORES)" \
	  "budget_wall_s: 540" \
	  "report_json: 'report.json'" "trace_vcd: 'difference.vcd'" > $(VIEWS_EQ_DIR)/job.yaml
	cd $(VIEWS_EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -15 eqcheck.log; exit $$status

# The same check on the netlist with one input of a register's D cone inverted must end with the
# checker's exit 1, a difference found, and not with 2, a proof that ran out of budget.
# It runs without the synthesis hints, which the checker first tries on every compare point: that
# serves a proof and only delays the search for the difference.
VIEWS_EQ_BAD_DIR = $(shell readlink -m $(BAD_NETLIST_DIR))/equivalence
check-views-netlist-bad: $(BAD_NETLIST)
	! $(MAKE) --no-print-directory check-views-netlist VIEWS_EQ_NETLIST=$(BAD_NETLIST) VIEWS_EQ_DIR=$(VIEWS_EQ_BAD_DIR) VIEWS_EQ_HINTS=
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  first = (report.get("comparison", {}).get("differences") or [{}])[0]; \
	  print("bad netlist: exit %s, difference at %s in frame %s, %.0f s" % (report["exit_code"], first.get("golden"), \
	  first.get("frames"), report["resources"]["wall_s"])); sys.exit(report["exit_code"] != 1 or not first)' $(VIEWS_EQ_BAD_DIR)/report.json
