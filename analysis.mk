# analyses of the routed design: the known risks, crosstalk, power, IR drop and pictures

ANALYSIS_DIR = $(BUILD)/analysis
ANALYSIS_CORES ?= 2
ANALYSIS_DEF = $(FINAL_DIR)/bfr_top.def
ANALYSIS_ODB = $(FINAL_DIR)/bfr_top.odb
ANALYSIS_SPEF = $(FINAL_DIR)/bfr_top.spef
ANALYSIS_SDC = $(FUNC_SDC)
ACTIVITY = $(ANALYSIS_DIR)/activity/workload_bits.tsv
PYTHON_EXE ?= python3
OPENROAD_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(ANALYSIS_CORES)
IMAGES = doc/images/$(LEVEL_IMAGE)units.png doc/images/$(LEVEL_IMAGE)clock_tree.png doc/images/$(LEVEL_IMAGE)congestion.png doc/images/$(LEVEL_IMAGE)ir_drop.png

include tools/analysis.mk

.PHONY: analyses placed-ir placed-paths zone-budget
analyses: $(ANALYSIS_DIR)/risks_SS.tsv $(ANALYSIS_DIR)/risks_FF.tsv $(ANALYSIS_DIR)/crosstalk.tsv $(ANALYSIS_DIR)/congestion.tsv $(ANALYSIS_DIR)/ir.tsv \
  $(foreach corner,SS TT FF,$(ANALYSIS_DIR)/power_$(corner).tsv) $(ANALYSIS_DIR)/standby_SS.tsv $(IMAGES)
	@for table in $(filter %.tsv,$^); do echo "== $$table"; column -t -s "$$(printf '\t')" $$table; done

$(ANALYSIS_DIR)/risks_%.tsv $(ANALYSIS_DIR)/crosstalk_%.tsv $(ANALYSIS_DIR)/power_%.tsv $(ANALYSIS_DIR)/standby_%.tsv: NUM_CORES = $(ANALYSIS_CORES)
ANALYSIS_TIMING = BFR_ODB=$(ANALYSIS_ODB) BFR_SDC=$(ANALYSIS_SDC) BFR_SPEF=$(ANALYSIS_SPEF)

# workload activity from the RTL bench
$(ACTIVITY): $(RTL_FILES) tb/bfr_tb.sv analysis/bfr_power_tb.sv analysis/saif_bits.py
	rm -rf $(@D) && mkdir -p $(@D)
	$(call simulate_workload,$(@D),$(@D)/workload.saif)
	python3 analysis/saif_bits.py $(@D)/workload.saif bfr_power_tb/bench/dut $@

# the same workload on the routed netlist, and each macro's access there and in the RTL
ACCESS_NETLIST ?= $(FINAL_DIR)/bfr_top.v
NETLIST_ACTIVITY = $(ANALYSIS_DIR)/netlist_activity/workload_bits.tsv

$(NETLIST_ACTIVITY): $(ACCESS_NETLIST) tb/bfr_tb.sv analysis/bfr_power_tb.sv analysis/saif_bits.py checks/scan_shift/cell_models.py
	rm -rf $(@D) && mkdir -p $(@D)
	python3 checks/scan_shift/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(@D)/models ICGx2_ASAP7_75t_R > /dev/null
	$(call simulate_netlist_workload,$(@D),$(ACCESS_NETLIST),$(@D)/workload.saif)
	python3 analysis/saif_bits.py $(@D)/workload.saif bfr_power_tb/bench/dut $@

$(ANALYSIS_DIR)/macro_access.tsv: $(ACTIVITY) $(NETLIST_ACTIVITY) analysis/macro_access.py
	python3 analysis/macro_access.py $(ACTIVITY) $(NETLIST_ACTIVITY) $@
	column -t -s "$$(printf '\t')" $@

.PHONY: macro-access macro-access-check macro-access-bad
macro-access: $(ANALYSIS_DIR)/macro_access.tsv

# every macro accessed in as many cycles on the routed netlist as on the RTL
macro-access-check: $(ACTIVITY) $(NETLIST_ACTIVITY) analysis/macro_access.py
	python3 analysis/macro_access.py $(ACTIVITY) $(NETLIST_ACTIVITY) $(ANALYSIS_DIR)/macro_access.tsv --check

# a copy of the RTL whose bank read request also enables the next lane's bank must fail the check
MACRO_ACCESS_BAD_DIR = $(ANALYSIS_DIR)/macro_access_bad
MACRO_ACCESS_BAD_RTL = $(abspath $(MACRO_ACCESS_BAD_DIR))/rtl
macro-access-bad: $(NETLIST_ACTIVITY)
	rm -rf $(MACRO_ACCESS_BAD_DIR) && mkdir -p $(MACRO_ACCESS_BAD_DIR)
	cp -r rtl $(MACRO_ACCESS_BAD_DIR)/rtl
	patch -s -d $(MACRO_ACCESS_BAD_DIR) -p1 < tests/faults/corner_turn_double_read.patch
	$(MAKE) --no-print-directory ACTIVITY=$(MACRO_ACCESS_BAD_DIR)/activity/workload_bits.tsv \
	  SOURCES='$(patsubst $(PROJECT_DIR)/rtl/%,$(MACRO_ACCESS_BAD_RTL)/%,$(SOURCES))' RTL_FILES= \
	  $(MACRO_ACCESS_BAD_DIR)/activity/workload_bits.tsv
	! python3 analysis/macro_access.py $(MACRO_ACCESS_BAD_DIR)/activity/workload_bits.tsv $(NETLIST_ACTIVITY) \
	  $(MACRO_ACCESS_BAD_DIR)/macro_access.tsv --check > $(MACRO_ACCESS_BAD_DIR)/check.txt
	cat $(MACRO_ACCESS_BAD_DIR)/check.txt
	grep -q '^macro_access: FAIL, [1-9]' $(MACRO_ACCESS_BAD_DIR)/check.txt

# slack of the known risks and the SLVT share, at SS and FF
$(ANALYSIS_DIR)/risks_%.tsv: $(ANALYSIS_DEF) analysis/risks.tcl analysis/load.tcl
	mkdir -p $(@D)
	$(ANALYSIS_TIMING) BFR_CORNER=$* BFR_OUT=$@ $(PNR_RUN) analysis/risks.tcl > $(@:.tsv=.log) 2>&1 || (tail -20 $(@:.tsv=.log); exit 1)

# setup and hold with switching neighbours timed, in both modes at SS, TT and FF (crosstalk_func_TT.tsv)
CROSSTALK_MODES = func shift
CROSSTALK_CORNERS = SS TT FF
CROSSTALK_RUNS = $(foreach mode,$(CROSSTALK_MODES),$(foreach corner,$(CROSSTALK_CORNERS),$(ANALYSIS_DIR)/crosstalk_$(mode)_$(corner).tsv))
CROSSTALK_SDC_func = $(FUNC_SDC)
CROSSTALK_SDC_shift = $(if $(filter bfr-fast,$(LEVEL)),analysis/fast_shift_timing.sdc,analysis/shift_timing.sdc)
CROSSTALK_INPUTS = $(ANALYSIS_DEF) $(CROSSTALK_SCRIPT) analysis/clock_pins.tcl analysis/risks.tcl analysis/load.tcl \
  analysis/shift_timing.sdc $(wildcard constraints/*.sdc)
crosstalk_mode = $(word 1,$(subst _, ,$(1)))
crosstalk_corner = $(word 2,$(subst _, ,$(1)))
define crosstalk_run
	BFR_ODB=$(ANALYSIS_ODB) BFR_SPEF=$(ANALYSIS_SPEF) BFR_SDC=$(CROSSTALK_SDC_$(call crosstalk_mode,$(1))) \
	  BFR_MODE=$(call crosstalk_mode,$(1)) BFR_CORNER=$(call crosstalk_corner,$(1)) BFR_USED_SPARES=$(USED_SPARES) \
	  BFR_OUT=$(2) $(PNR_RUN) $(CROSSTALK_SCRIPT)
endef

$(ANALYSIS_DIR)/crosstalk_%.tsv: $(CROSSTALK_INPUTS)
	mkdir -p $(@D)
	$(call crosstalk_run,$*,$@) > $(@:.tsv=.log) 2>&1 || (tail -20 $(@:.tsv=.log); rm -f $@; exit 1)

# worst setup and hold of each mode and corner, on plain tables and with neighbours, from the runs $(1) into $(2)
define crosstalk_table
	awk -F '\t' 'BEGIN {OFS = "\t"; checks["setup"]; checks["hold"]; print "mode", "corner", "setup_plain_ps", "setup_crosstalk_ps", "hold_plain_ps", "hold_crosstalk_ps", "unclocked_clock_pins"} \
	  FNR == 1 {next} {key = $$1 "\t" $$2; if (!(key in order)) {order[key] = ++count; names[count] = key} value[key, $$3, $$4] = $$5; unclocked[key] = $$13} \
	  END {if (count != $(words $(1))) {print "crosstalk: " count " of $(words $(1)) mode and corner tables" > "/dev/stderr"; exit 1} \
	  for (i = 1; i <= count; i++) {key = names[i]; split("tables neighbours", analyses, " "); \
	  for (a in analyses) for (check in checks) if (!((key, analyses[a], check) in value)) {print "crosstalk: no " analyses[a] " " check " row for " key > "/dev/stderr"; exit 1} \
	  print key, value[key, "tables", "setup"], value[key, "neighbours", "setup"], \
	  value[key, "tables", "hold"], value[key, "neighbours", "hold"], unclocked[key]}}' $(1) > $(2) || (rm -f $(2); exit 1)
	column -t -s "$$(printf '\t')" $(2)
endef

$(ANALYSIS_DIR)/crosstalk.tsv: $(CROSSTALK_RUNS)
	$(call crosstalk_table,$^,$@)

# The same shift run with one clock gate's arcs disabled must fail on its unclocked registers. The gate
# is named by CROSSTALK_BAD_GATE.
CROSSTALK_BAD_GATE ?= u_transform.u_corner_turn.u_lane_gate.u_icg
.PHONY: crosstalk crosstalk-bad
crosstalk-bad: NUM_CORES = $(ANALYSIS_CORES)
crosstalk: $(ANALYSIS_DIR)/crosstalk.tsv
crosstalk-bad: $(CROSSTALK_INPUTS)
	mkdir -p $(ANALYSIS_DIR)/bad
	if BFR_CUT_CLOCK='$(CROSSTALK_BAD_GATE)' $(call crosstalk_run,shift_SS,$(ANALYSIS_DIR)/bad/crosstalk_shift_SS.tsv) \
	  > $(ANALYSIS_DIR)/bad/crosstalk_shift_SS.log 2>&1; then \
	  echo "crosstalk-bad: the shift analysis passed with $(CROSSTALK_BAD_GATE) cut"; exit 1; fi
	grep -qF "arcs of $(subst \,,$(CROSSTALK_BAD_GATE)) (" $(ANALYSIS_DIR)/bad/crosstalk_shift_SS.log
	grep "^clock pins:\|crosstalk: FAIL" $(ANALYSIS_DIR)/bad/crosstalk_shift_SS.log
	grep -q "crosstalk: FAIL, [1-9][0-9]* register" $(ANALYSIS_DIR)/bad/crosstalk_shift_SS.log
	echo "crosstalk-bad: the shift analysis failed as it must with $(CROSSTALK_BAD_GATE) cut"

# power with the workload's activity at each corner, and standby leakage with none
$(ANALYSIS_DIR)/power_%.tsv: $(ANALYSIS_DEF) $(ACTIVITY) analysis/power.tcl analysis/activity.tcl analysis/load.tcl
	mkdir -p $(@D)
	$(ANALYSIS_TIMING) BFR_CORNER=$* BFR_ACTIVITY=$(ACTIVITY) BFR_OUT=$@ $(PNR_RUN) analysis/power.tcl > $(@:.tsv=.log) 2>&1 \
	  || (tail -20 $(@:.tsv=.log); exit 1)

$(ANALYSIS_DIR)/standby_%.tsv: $(ANALYSIS_DEF) analysis/power.tcl analysis/load.tcl
	mkdir -p $(@D)
	$(ANALYSIS_TIMING) BFR_CORNER=$* BFR_ACTIVITY= BFR_OUT=$@ $(PNR_RUN) analysis/power.tcl > $(@:.tsv=.log) 2>&1 || (tail -20 $(@:.tsv=.log); exit 1)

# The power analysis must stop on a workload that ran the other grade's core period, since its activity
# would then be that grade's.
POWER_PERIOD_BAD_DIR = $(ANALYSIS_DIR)/power_period_bad
POWER_PERIOD_BAD_NS = $(if $(filter bfr-fast,$(LEVEL)),0.892857,0.78125)
.PHONY: power-period-bad
power-period-bad: NUM_CORES = $(ANALYSIS_CORES)
power-period-bad: $(ANALYSIS_DEF)
	rm -rf $(POWER_PERIOD_BAD_DIR) && mkdir -p $(POWER_PERIOD_BAD_DIR)
	$(MAKE) --no-print-directory CORE_PERIOD_NS=$(POWER_PERIOD_BAD_NS) ACTIVITY=$(POWER_PERIOD_BAD_DIR)/activity/workload_bits.tsv \
	  $(POWER_PERIOD_BAD_DIR)/activity/workload_bits.tsv
	if $(ANALYSIS_TIMING) BFR_CORNER=TT BFR_ACTIVITY=$(POWER_PERIOD_BAD_DIR)/activity/workload_bits.tsv BFR_OUT=$(POWER_PERIOD_BAD_DIR)/power_TT.tsv \
	  $(PNR_RUN) analysis/power.tcl > $(POWER_PERIOD_BAD_DIR)/power.log 2>&1; then \
	  echo 'power-period-bad: the analysis passed on a workload at $(POWER_PERIOD_BAD_NS) ns'; exit 1; fi
	grep 'activity: the workload ran core_clk' $(POWER_PERIOD_BAD_DIR)/power.log
	grep -q 'activity: the workload ran core_clk at .* ps, the constraints give .* ps' $(POWER_PERIOD_BAD_DIR)/power.log

# global-route usage and its map
$(ANALYSIS_DIR)/congestion.tsv doc/images/$(LEVEL_IMAGE)congestion.png &: $(ANALYSIS_DEF) analysis/congestion.tcl analysis/design.tcl
	mkdir -p $(ANALYSIS_DIR) doc/images
	BFR_DEF=$(ANALYSIS_DEF) BFR_OUT_DIR=$(ANALYSIS_DIR) BFR_OUT=$(ANALYSIS_DIR)/congestion.tsv BFR_IMAGE=$(ANALYSIS_DIR)/congestion.png \
	  $(OPENROAD_RUN) analysis/congestion.tcl > $(ANALYSIS_DIR)/congestion.log 2>&1 || (tail -20 $(ANALYSIS_DIR)/congestion.log; exit 1)
	convert $(ANALYSIS_DIR)/congestion.png -colors 64 doc/images/$(LEVEL_IMAGE)congestion.png

# static IR drop at TT and its map
$(ANALYSIS_DIR)/ir.tsv doc/images/$(LEVEL_IMAGE)ir_drop.png &: $(ANALYSIS_DEF) $(ACTIVITY) analysis/ir_map.tcl analysis/activity.tcl analysis/design.tcl
	mkdir -p $(ANALYSIS_DIR) doc/images
	BFR_DEF=$(ANALYSIS_DEF) BFR_SDC=$(ANALYSIS_SDC) BFR_SPEF=$(ANALYSIS_SPEF) BFR_ACTIVITY=$(ACTIVITY) BFR_OUT_DIR=$(ANALYSIS_DIR) \
	  BFR_OUT=$(ANALYSIS_DIR)/ir.tsv BFR_IMAGE=$(ANALYSIS_DIR)/ir_drop.png \
	  $(OPENROAD_RUN) analysis/ir_map.tcl > $(ANALYSIS_DIR)/ir.log 2>&1 || (tail -20 $(ANALYSIS_DIR)/ir.log; exit 1)
	convert $(ANALYSIS_DIR)/ir_drop.png -colors 64 doc/images/$(LEVEL_IMAGE)ir_drop.png

# static IR drop of the placed design, before its outline is fixed
PLACED_IR_DIR = $(BUILD)/placed_ir
placed-ir: $(PLACED_DEF) $(ACTIVITY) analysis/ir_map.tcl analysis/activity.tcl analysis/design.tcl
	mkdir -p $(PLACED_IR_DIR)
	BFR_DEF=$(PLACED_DEF) BFR_SDC=$(FUNC_SDC) BFR_SPEF= BFR_LAYER_RC=$(LAYER_RC) BFR_ACTIVITY=$(ACTIVITY) \
	  BFR_OUT_DIR=$(PLACED_IR_DIR) BFR_OUT=$(PLACED_IR_DIR)/ir.tsv BFR_IMAGE=$(PLACED_IR_DIR)/ir_drop.png \
	  $(OPENROAD_RUN) analysis/ir_map.tcl > $(PLACED_IR_DIR)/ir.log 2>&1 || (tail -20 $(PLACED_IR_DIR)/ir.log; exit 1)
	column -t -s "$$(printf '\t')" $(PLACED_IR_DIR)/ir.tsv

# zone budget of the floorplan: each unit's area grown to its routed size, against the free rows of
# its zone; release 1.2 grew from 8,622 um2 at the floorplan to 9,274 um2 routed
ZONE_GROWTH = 1.0756
zone-budget: $(ORFS_RESULTS)/2_floorplan.odb analysis/zone_budget.tcl
	BFR_ODB=$(ORFS_RESULTS)/2_floorplan.odb BFR_GROWTH=$(ZONE_GROWTH) BFR_OUT=$(LEVEL_RUNS)/zone_budget.tsv \
	  $(PNR_RUN) analysis/zone_budget.tcl > $(BUILD)/zone_budget.log 2>&1 || (tail -20 $(BUILD)/zone_budget.log; exit 1)
	grep '^zone_budget:' $(BUILD)/zone_budget.log

# the paths that the floorplan lengthens, timed at placement
placed-paths: $(ORFS_RESULTS)/3_place.odb analysis/placed_paths.tcl checks/stage_design.tcl
	BFR_ODB=$(ORFS_RESULTS)/3_place.odb BFR_SDC=$(FLOW_SDC) BFR_LAYER_RC=$(LAYER_RC) BFR_OUT=$(LEVEL_RUNS)/placed_paths.tsv \
	  $(PNR_RUN) analysis/placed_paths.tcl > $(BUILD)/placed_paths.log 2>&1 || (tail -20 $(BUILD)/placed_paths.log; exit 1)
	grep '^placed_paths:' $(BUILD)/placed_paths.log

# placement by unit and the clock trees
doc/images/$(LEVEL_IMAGE)units.png doc/images/$(LEVEL_IMAGE)clock_tree.png &: $(ANALYSIS_DEF) analysis/pictures.tcl analysis/design.tcl analysis/draw.py
	mkdir -p $(ANALYSIS_DIR) doc/images
	BFR_DEF=$(ANALYSIS_DEF) BFR_OUT_DIR=$(ANALYSIS_DIR) $(OPENROAD_RUN) analysis/pictures.tcl > $(ANALYSIS_DIR)/pictures.log 2>&1 \
	  || (tail -20 $(ANALYSIS_DIR)/pictures.log; exit 1)
	$(PYTHON_EXE) analysis/draw.py $(ANALYSIS_DIR)/cells.tsv $(ANALYSIS_DIR)/clock.tsv doc/images/$(LEVEL_IMAGE)units.png doc/images/$(LEVEL_IMAGE)clock_tree.png

# setup at SS and hold at SS and FF with neighbours timed, in both modes, must not be negative
# TT is timed and reported with no limit of its own, for the reason given in the analysis document
CROSSTALK_REPORT ?= $(LEVEL_RUNS)/crosstalk.txt
CROSSTALK_LAYOUT ?= the current build
crosstalk_limits = python3 analysis/crosstalk_limits.py $(1) '$(CROSSTALK_MODES)' '$(CROSSTALK_CORNERS)'

.PHONY: crosstalk-check crosstalk-limits-bad
crosstalk-check: $(ANALYSIS_DIR)/crosstalk.tsv analysis/crosstalk_limits.py
	mkdir -p $(dir $(CROSSTALK_REPORT))
	printf 'Crosstalk in both modes at SS, TT and FF (make crosstalk-check)\n\nDatabase: %s\nFinal DEF SHA-256: %s\nLayout: %s\nCommit: %s\n\n' \
	  $(ANALYSIS_ODB) "$$(sha256sum < $(ANALYSIS_DEF) | cut -d ' ' -f 1)" '$(CROSSTALK_LAYOUT)' \
	  "$$(git describe --always --dirty 2>/dev/null || echo 'not a git checkout')" > $(CROSSTALK_REPORT)
	column -t -s "$$(printf '\t')" $< >> $(CROSSTALK_REPORT)
	echo >> $(CROSSTALK_REPORT)
	$(call crosstalk_limits,$<) >> $(CROSSTALK_REPORT); status=$$?; cat $(CROSSTALK_REPORT); exit $$status

# each of these tables breaks one limit and must fail the check
CROSSTALK_BAD_TABLES = $(wildcard tests/faults/crosstalk_*.tsv)
crosstalk-limits-bad: analysis/crosstalk_limits.py $(CROSSTALK_BAD_TABLES)
	test -n "$(CROSSTALK_BAD_TABLES)"
	mkdir -p $(ANALYSIS_DIR)
	for table in $(CROSSTALK_BAD_TABLES); do \
	  if $(call crosstalk_limits,$$table) > $(ANALYSIS_DIR)/limits_bad.txt; then \
	    echo "crosstalk-limits-bad: $$table passed"; exit 1; fi; \
	  line=$$(grep -m1 'MISS\|rows missing\|without a clock' $(ANALYSIS_DIR)/limits_bad.txt) || exit 1; \
	  echo "$$table: $$line"; \
	done

# sign-off's workload power of each instance, by kind of cell, unit and threshold voltage, with
# the standby leakage at SS and the place of every hold buffer
POWER_SPLIT_CONFIG ?= signoff/bfr.toml
POWER_SPLIT_SIGNOFF = build/signoff/power_split
$(POWER_SPLIT_SIGNOFF)/power/instances.tsv: $(ANALYSIS_DEF)
	signoff run $(POWER_SPLIT_CONFIG) --only power -j $(ANALYSIS_CORES) --out $(POWER_SPLIT_SIGNOFF) > $(POWER_SPLIT_SIGNOFF).log 2>&1 \
	  || (tail -20 $(POWER_SPLIT_SIGNOFF).log; exit 1)

$(ANALYSIS_DIR)/power_split.tsv $(ANALYSIS_DIR)/hold_buffers.tsv &: $(POWER_SPLIT_SIGNOFF)/power/instances.tsv analysis/power_split.tcl analysis/design.tcl
	mkdir -p $(ANALYSIS_DIR)
	BFR_DEF=$(ANALYSIS_DEF) BFR_SDC=$(ANALYSIS_SDC) BFR_CORNER=SS BFR_INSTANCES=$< \
	  BFR_PIN_ACTIVITY=$(POWER_SPLIT_SIGNOFF)/activity/activity.tcl BFR_OUT=$(ANALYSIS_DIR)/power_split.tsv \
	  BFR_HOLD_OUT=$(ANALYSIS_DIR)/hold_buffers.tsv $(OPENROAD_RUN) analysis/power_split.tcl > $(ANALYSIS_DIR)/power_split.log 2>&1 \
	  || (tail -20 $(ANALYSIS_DIR)/power_split.log; exit 1)
