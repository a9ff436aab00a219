# scan and clock pin checks of ECO 2's final design, whose spare flip-flops in spares_used.tsv are registers

ECO_RUNS = runs/eco2
ECO_CHECK_DIR = $(ECO_DIR)/checks
ECO_ANALYSIS_DIR = $(ECO_DIR)/analysis

ECO_TIED_DIR = $(ECO_DIR)/tied_spare
ECO_CHAINS = $(ECO_FINAL_DIR)/scan_chains.tsv
ECO_CHAIN_SUMMARY = $(ECO_FINAL_DIR)/scan_chain_summary.tsv
ECO_NETLIST = $(ECO_FINAL_DIR)/bfr_top.v


ECO2_CHECKS = eco2-check-scan eco2-scan-shift eco2-crosstalk eco2-check-views-scan
ECO2_FAULTS = eco2-check-scan-tied eco2-scan-shift-tied eco2-crosstalk-tied eco2-check-views-scan-tied
.PHONY: eco2-checks eco2-faults $(ECO2_CHECKS) $(ECO2_FAULTS)

$(ECO2_CHECKS) $(ECO2_FAULTS): USED_SPARES = $(ECO_USED_SPARES)
$(ECO_ANALYSIS_DIR)/%: USED_SPARES = $(ECO_USED_SPARES)
$(ECO_VIEWS_DIR)/%: USED_SPARES = $(ECO_USED_SPARES)

eco2-checks: $(ECO2_CHECKS)
eco2-faults: $(ECO2_FAULTS)

# The ECO's files are taken as they stand. Its DEF has a rule that would rebuild the ECO from release
# 1.2, so it is tested for here and is no prerequisite.
eco_final_def = test -f $(ECO_FINAL_DEF) || (echo '$(ECO_FINAL_DEF) is missing: make eco2 builds it'; exit 1)

# the first flip-flop of the used spares, as the fault scripts name it in their log $(1)
tied_flop = sed -n 's/^tie_spare_clock: CLK of \([^ ]*\) moved .*/\1/p' $(1)

# scan chains of the final DEF against the stitch
eco2-check-scan: $(ECO_CHAINS) $(ECO_CHAIN_SUMMARY) $(ECO_USED_SPARES)
	$(eco_final_def)
	mkdir -p $(ECO_CHECK_DIR) $(ECO_RUNS)
	rm -f $(ECO_RUNS)/scan_check.txt
	BFR_DEF=$(ECO_FINAL_DEF) BFR_CHAINS=$(ECO_CHAINS) BFR_CHAIN_SUMMARY=$(ECO_CHAIN_SUMMARY) BFR_USED_SPARES=$(USED_SPARES) \
	  BFR_REPORT=$(ECO_RUNS)/scan_check.txt $(call run_check,checks/check_scan.tcl,$(ECO_CHECK_DIR)/check_scan.log)

# shift through every chain of the final netlist
eco2-scan-shift: $(ECO_NETLIST) $(ECO_CHAIN_SUMMARY) $(ECO_USED_SPARES)
	mkdir -p $(ECO_RUNS)
	$(MAKE) --no-print-directory scan-shift ROUTED_NETLIST=$(ECO_NETLIST) CHAIN_SUMMARY=$(ECO_CHAIN_SUMMARY) \
	  OWN_DIR=$(ECO_CHECK_DIR) SCAN_SHIFT_REPORT=$(ECO_RUNS)/scan_shift.txt USED_SPARES=$(USED_SPARES)

# the views' scan file of the ECO, checked against its netlist and a shift simulation of its own
ECO_VIEW_SCAN = $(ECO_VIEWS_DIR)/bfr_top.scan
ECO_VIEW_CHECK_DIR = $(ECO_VIEWS_DIR)/checks

$(ECO_VIEW_SCAN): $(ECO_CHAINS) $(ECO_CHAIN_SUMMARY) $(ECO_NETLIST) $(ECO_USED_SPARES) flow/views/scan_chains.py
	mkdir -p $(@D)
	BFR_USED_SPARES=$(USED_SPARES) python3 flow/views/scan_chains.py $(ECO_CHAINS) $(ECO_CHAIN_SUMMARY) $@ $(ECO_NETLIST)

eco2-check-views-scan: $(ECO_VIEW_SCAN)
	mkdir -p $(ECO_VIEW_CHECK_DIR) $(ECO_RUNS)
	$(MAKE) --no-print-directory scan-shift ROUTED_NETLIST=$(ECO_NETLIST) CHAIN_SUMMARY=$(ECO_CHAIN_SUMMARY) \
	  OWN_DIR=$(ECO_VIEW_CHECK_DIR) SCAN_SHIFT_REPORT=$(ECO_VIEW_CHECK_DIR)/scan_shift.txt USED_SPARES=$(USED_SPARES)
	BFR_USED_SPARES=$(USED_SPARES) python3 checks/views/check_scan.py $(ECO_VIEW_SCAN) $(ECO_NETLIST) $(ECO_VIEW_CHECK_DIR)/scan_shift.txt \
	  > $(ECO_RUNS)/views_scan.txt; status=$$?; cat $(ECO_RUNS)/views_scan.txt; exit $$status

# setup and hold with neighbours in both modes at SS and FF, every register clock pin clocked
ECO_CROSSTALK_RUNS = $(foreach mode,func shift,$(foreach corner,SS FF,$(ECO_ANALYSIS_DIR)/crosstalk_$(mode)_$(corner).tsv))
ECO_CROSSTALK_INPUTS = $(filter-out $(ANALYSIS_DEF),$(CROSSTALK_INPUTS)) $(addprefix $(ECO_FINAL_DIR)/,bfr_top.odb bfr_top.spef) $(ECO_USED_SPARES)
$(ECO_ANALYSIS_DIR)/%: ANALYSIS_ODB = $(ECO_FINAL_DIR)/bfr_top.odb
$(ECO_ANALYSIS_DIR)/%: ANALYSIS_SPEF = $(ECO_FINAL_DIR)/bfr_top.spef
$(ECO_ANALYSIS_DIR)/%: NUM_CORES = $(ANALYSIS_CORES)

$(ECO_ANALYSIS_DIR)/crosstalk_%.tsv: $(ECO_CROSSTALK_INPUTS)
	mkdir -p $(@D)
	$(call crosstalk_run,$*,$@) > $(@:.tsv=.log) 2>&1 || (tail -20 $(@:.tsv=.log); rm -f $@; exit 1)
	grep '^clock pins:' $(@:.tsv=.log)

eco2-crosstalk: $(ECO_CROSSTALK_RUNS)
	mkdir -p $(ECO_RUNS)
	$(call crosstalk_table,$^,$(ECO_RUNS)/crosstalk.tsv)
	$(call crosstalk_limits,$(ECO_RUNS)/crosstalk.tsv)

# Each check must fail on a copy of the ECO design in which the first used spare flip-flop has its
# clock back on the tie-low net of its group, and name that flip-flop.
eco2-check-scan-tied: $(ECO_CHAINS) $(ECO_CHAIN_SUMMARY) $(ECO_USED_SPARES) tests/faults/tie_spare_clock.py
	$(eco_final_def)
	rm -rf $(ECO_TIED_DIR)/scan && mkdir -p $(ECO_TIED_DIR)/scan
	python3 tests/faults/tie_spare_clock.py $(USED_SPARES) $(ECO_FINAL_DEF) $(ECO_TIED_DIR)/scan/bfr_top.def > $(ECO_TIED_DIR)/scan/tie.log
	cat $(ECO_TIED_DIR)/scan/tie.log
	if BFR_DEF=$(ECO_TIED_DIR)/scan/bfr_top.def BFR_CHAINS=$(ECO_CHAINS) BFR_CHAIN_SUMMARY=$(ECO_CHAIN_SUMMARY) BFR_USED_SPARES=$(USED_SPARES) \
	  BFR_REPORT=$(ECO_TIED_DIR)/scan/scan_check.txt $(PNR_RUN) checks/check_scan.tcl > $(ECO_TIED_DIR)/scan/check_scan.log 2>&1; then \
	  echo 'eco2-check-scan-tied: the scan check passed with a used spare unclocked'; exit 1; fi
	cat $(ECO_TIED_DIR)/scan/scan_check.txt
	flop=$$($(call tied_flop,$(ECO_TIED_DIR)/scan/tie.log)); test -n "$$flop" \
	  && grep -q "^used_spares  *MISS .* $$flop (clock none on chain [0-9])" $(ECO_TIED_DIR)/scan/scan_check.txt \
	  && grep -q "^chain_[0-9]  *MISS .*; not on [a-z_]*: $$flop (none)" $(ECO_TIED_DIR)/scan/scan_check.txt \
	  && echo "eco2-check-scan-tied: the scan check failed as it must, on $$flop"

eco2-scan-shift-tied: $(ECO_NETLIST) $(ECO_CHAIN_SUMMARY) $(ECO_USED_SPARES) tests/faults/tie_spare_clock.py
	rm -rf $(ECO_TIED_DIR)/shift && mkdir -p $(ECO_TIED_DIR)/shift
	python3 tests/faults/tie_spare_clock.py $(USED_SPARES) $(ECO_NETLIST) $(ECO_TIED_DIR)/shift/bfr_top.v > $(ECO_TIED_DIR)/shift/tie.log
	cat $(ECO_TIED_DIR)/shift/tie.log
	if $(MAKE) --no-print-directory scan-shift ROUTED_NETLIST=$(ECO_TIED_DIR)/shift/bfr_top.v CHAIN_SUMMARY=$(ECO_CHAIN_SUMMARY) \
	  OWN_DIR=$(ECO_TIED_DIR)/shift SCAN_SHIFT_REPORT=$(ECO_TIED_DIR)/shift/scan_shift.txt USED_SPARES=$(USED_SPARES) \
	  > $(ECO_TIED_DIR)/shift/make.log 2>&1; then \
	  echo 'eco2-scan-shift-tied: the scan shift passed with a used spare unclocked'; exit 1; fi
	sed -n '/^chain  netlist/,$$p' $(ECO_TIED_DIR)/shift/scan_shift.txt
	flop=$$($(call tied_flop,$(ECO_TIED_DIR)/shift/tie.log)); test -n "$$flop" \
	  && grep -q "^1 scan flip-flops without a clock: $$flop (net .* tied by " $(ECO_TIED_DIR)/shift/scan_shift.txt \
	  && grep -q '^result: MISS' $(ECO_TIED_DIR)/shift/scan_shift.txt \
	  && echo "eco2-scan-shift-tied: the scan shift failed as it must, on $$flop"

eco2-check-views-scan-tied: eco2-check-views-scan
	rm -rf $(ECO_TIED_DIR)/views && mkdir -p $(ECO_TIED_DIR)/views
	python3 tests/faults/tie_spare_clock.py $(USED_SPARES) $(ECO_NETLIST) $(ECO_TIED_DIR)/views/bfr_top.v > $(ECO_TIED_DIR)/views/tie.log
	cat $(ECO_TIED_DIR)/views/tie.log
	if BFR_USED_SPARES=$(USED_SPARES) python3 checks/views/check_scan.py $(ECO_VIEW_SCAN) $(ECO_TIED_DIR)/views/bfr_top.v \
	  $(ECO_VIEW_CHECK_DIR)/scan_shift.txt > $(ECO_TIED_DIR)/views/check_scan.txt; then \
	  echo 'eco2-check-views-scan-tied: the scan view check passed with a used spare unclocked'; exit 1; fi
	cat $(ECO_TIED_DIR)/views/check_scan.txt
	flop=$$($(call tied_flop,$(ECO_TIED_DIR)/views/tie.log)); test -n "$$flop" \
	  && grep -q "^scan view: chain [0-9]: 1 flip-flops not clocked by [a-z_]*: $$flop (net " $(ECO_TIED_DIR)/views/check_scan.txt \
	  && echo "eco2-check-views-scan-tied: the scan view check failed as it must, on $$flop"

# the shift analysis at SS on a copy of the database
eco2-crosstalk-tied: ANALYSIS_ODB = $(ECO_TIED_DIR)/crosstalk/bfr_top.odb
eco2-crosstalk-tied: ANALYSIS_SPEF = $(ECO_FINAL_DIR)/bfr_top.spef
eco2-crosstalk-tied: NUM_CORES = $(ANALYSIS_CORES)
eco2-crosstalk-tied: $(ECO_CROSSTALK_INPUTS) tests/faults/tie_spare_clock.tcl
	rm -rf $(ECO_TIED_DIR)/crosstalk && mkdir -p $(ECO_TIED_DIR)/crosstalk
	BFR_ODB=$(ECO_FINAL_DIR)/bfr_top.odb BFR_USED_SPARES=$(USED_SPARES) BFR_OUT=$(ANALYSIS_ODB) \
	  $(PNR_RUN) tests/faults/tie_spare_clock.tcl > $(ECO_TIED_DIR)/crosstalk/tie.log 2>&1 || (tail -20 $(ECO_TIED_DIR)/crosstalk/tie.log; exit 1)
	grep '^tie_spare_clock:' $(ECO_TIED_DIR)/crosstalk/tie.log
	if $(call crosstalk_run,shift_SS,$(ECO_TIED_DIR)/crosstalk/crosstalk_shift_SS.tsv) > $(ECO_TIED_DIR)/crosstalk/crosstalk_shift_SS.log 2>&1; then \
	  echo 'eco2-crosstalk-tied: the shift analysis passed with a used spare unclocked'; exit 1; fi
	grep '^clock pins:\|crosstalk: FAIL' $(ECO_TIED_DIR)/crosstalk/crosstalk_shift_SS.log
	flop=$$($(call tied_flop,$(ECO_TIED_DIR)/crosstalk/tie.log)); test -n "$$flop" \
	  && grep -q "crosstalk: FAIL, 1 register, gate or SRAM macro clock pins have no clock .*first $$flop/CLK)" $(ECO_TIED_DIR)/crosstalk/crosstalk_shift_SS.log \
	  && echo "eco2-crosstalk-tied: the shift analysis failed as it must, on $$flop"
