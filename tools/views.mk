# equivalence of the final netlist of the views and the RTL

VIEWS_EQ_DIR = $(realpath $(BUILD))/views/equivalence
VIEWS_EQ_NETLIST ?= $(VIEW_NETLIST)
VIEWS_EQ_CORES ?= $(NUM_CORES)

.PHONY: check-views-netlist
check-views-netlist: $(VIEWS_EQ_NETLIST)
	rm -rf $(VIEWS_EQ_DIR) && mkdir -p $(VIEWS_EQ_DIR)/in
	$(GATESYN) ref --top bfr_top $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(VIEWS_EQ_DIR)/in/findings.txt -o $(VIEWS_EQ_DIR)/in/ref.v $(SOURCES) > $(VIEWS_EQ_DIR)/ref.log 2>&1 \
	  || (tail -20 $(VIEWS_EQ_DIR)/ref.log; exit 1)
	python3 checks/views/eq_netlist.py $(VIEWS_EQ_NETLIST) $(VIEWS_EQ_DIR)/in/final.v
	cp -r $(SYNTH_DIR)/stages $(VIEWS_EQ_DIR)/in/stages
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
	  "hints: ['in/stages']" \
	  "threads: $(VIEWS_EQ_CORES)" \
	  "budget_wall_s: 540" \
	  "report_json: 'report.json'" > $(VIEWS_EQ_DIR)/job.yaml
	cd $(VIEWS_EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -15 eqcheck.log; exit $$status
