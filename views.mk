# hand-off views of the routed block for the SoC top

# Release 1.0 by default. Another routed database, such as an ECO's, gives its own final folder
# (FINAL_DIR), views folder, committed folder, RTL and sign-off configuration.
VIEWS_DIR ?= $(BUILD)/views
COMMITTED_VIEWS_DIR ?= views
VIEWS_DESIGN_JSON ?= $(DESIGN_JSON)
VIEWS_RTL_DIR ?= rtl
VIEWS_SIGNOFF_CONFIG ?= $(SIGNOFF_CONFIG)
VIEW_LOGS = $(VIEWS_DIR)/logs
VIEW_WORK = $(VIEWS_DIR)/work
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_CORES ?= 1
STA ?= sta
KEEPOUT_UM = $(shell python3 flow/config_value.py $(FLOW_CONFIG) BFR_KEEPOUT)
RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
RCX_MODELS = $(shell awk '$$1 == "DensityModel" { print $$2 }' $(RCX_RULES))

VIEW_GDS = $(VIEWS_DIR)/bfr_top.gds
VIEW_DEF = $(VIEWS_DIR)/bfr_top.def
VIEW_LEF = $(VIEWS_DIR)/bfr_top.lef
VIEW_NETLIST = $(VIEWS_DIR)/bfr_top.v
VIEW_SPEFS = $(foreach model,$(RCX_MODELS),$(VIEWS_DIR)/bfr_top_rc$(model).spef)
VIEW_SPEF = $(firstword $(VIEW_SPEFS))
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/bfr_top_$(corner).lib)
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/bfr_top_$(mode).sdc)
VIEW_SCAN = $(VIEWS_DIR)/bfr_top.scan
VIEW_POWER = $(VIEWS_DIR)/bfr_top_power.txt
VIEW_FILES = $(VIEW_GDS) $(VIEW_DEF) $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS) $(VIEW_SCAN) $(VIEW_POWER)
VIEW_MANIFEST = $(VIEWS_DIR)/manifest.tsv

# The flow's own final folder is made by make final. Any other is taken as it stands, so that a
# missing ECO database stops here and is never replaced by release 1.0's final files.
VIEWS_FINAL = $(FINAL_DIR)/bfr_top.odb
ifeq ($(abspath $(FINAL_DIR)),$(abspath $(BUILD)/final))
$(VIEWS_FINAL): $(FINAL_DEF)
endif

# committed copies, which sign-off compares with the ones built here
COMMITTED_VIEWS = $(addprefix $(COMMITTED_VIEWS_DIR)/,bfr_top.lef $(foreach corner,$(VIEW_CORNERS),bfr_top_$(corner).lib))

.PHONY: views check-views check-views-lef check-views-liberty check-views-scan check-views-scan-unlisted commit-views
views check-views: NUM_CORES = $(VIEW_CORES)

# VIEWS_RUN names the run of the layout in the manifest, such as VIEWS_RUN='run 013'
VIEWS_RUN ?=
views: $(VIEW_MANIFEST)

$(VIEW_MANIFEST): $(VIEW_FILES) flow/views/manifest.py
	python3 flow/views/manifest.py build "make views$(if $(VIEWS_RUN), for $(VIEWS_RUN))" $@ $(VIEW_FILES)

# copies of the final layout and netlist
$(VIEWS_DIR)/bfr_top.%: $(VIEWS_FINAL)
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_DIR)/bfr_top.$* $@

# extraction with each model of the kit's rules
ifeq ($(strip $(RCX_MODELS)),)
$(error no extraction model found in $(RCX_RULES))
endif
$(VIEWS_DIR)/bfr_top_rc%.spef: $(VIEWS_FINAL) flow/views/extract.tcl
	mkdir -p $(VIEW_LOGS)
	BFR_ODB=$(ROUTED_ODB) RCX_RULES=$(RCX_RULES) BFR_MODEL=$* BFR_SPEF=$@ \
	  $(PNR_RUN) flow/views/extract.tcl > $(VIEW_LOGS)/extract_rc$*.log 2>&1 || (tail -20 $(VIEW_LOGS)/extract_rc$*.log; exit 1)

# abstract with the keep-out open on M1 to M4 and the M8 straps as supply pins
$(VIEW_LEF): $(VIEWS_FINAL) flow/views/abstract.tcl flow/views/abstract.py $(FLOW_CONFIG)
	mkdir -p $(VIEW_LOGS) $(VIEW_WORK)
	BFR_ODB=$(ROUTED_ODB) BFR_OUT=$(VIEW_WORK)/bfr_top.raw.lef \
	  $(PNR_RUN) flow/views/abstract.tcl > $(VIEW_LOGS)/abstract.log 2>&1 || (tail -20 $(VIEW_LOGS)/abstract.log; exit 1)
	python3 flow/views/abstract.py $(VIEW_WORK)/bfr_top.raw.lef $(FINAL_DIR)/bfr_top.def $(KEEPOUT_UM) $@

# The models are written from the functional constraints without the port drivers, because
# write_timing_model would count the driver of the clock port into every arc.
MODEL_SDC = $(VIEW_WORK)/model_sdc/$(notdir $(FUNC_SDC))
$(MODEL_SDC): $(LEVEL_SDC_FILES)
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' constraints/bfr_common.sdc > $(@D)/bfr_common.sdc
	test $$(grep -c '^set_driving_cell' constraints/bfr_common.sdc) -gt 0
	! grep -q set_driving_cell $(@D)/bfr_common.sdc
	cp $(sort constraints/bfr_func.sdc $(FUNC_SDC)) $(@D)/

# one session for each corner, with only that corner's libraries loaded
$(VIEWS_DIR)/bfr_top_%.lib: $(VIEWS_FINAL) $(VIEW_SPEF) $(MODEL_SDC) flow/views/timing_model.tcl flow/views/libraries.tcl flow/views/insertion.py
	mkdir -p $(VIEW_LOGS) $(VIEW_WORK)
	PLATFORM_DIR=$(PLATFORM_DIR) BFR_CORNER=$* BFR_ODB=$(ROUTED_ODB) BFR_SPEF=$(VIEW_SPEF) BFR_SDC=$(MODEL_SDC) \
	  BFR_OUT=$(VIEW_WORK)/bfr_top_$* $(PNR_RUN) flow/views/timing_model.tcl > $(VIEW_LOGS)/model_$*.log 2>&1 \
	  || (tail -20 $(VIEW_LOGS)/model_$*.log; exit 1)
	python3 flow/views/insertion.py $(VIEW_WORK)/bfr_top_$*.raw.lib $(VIEW_WORK)/bfr_top_$*.insertion.tsv $@

# each mode's constraints with the reference pins of the slow corner written out
$(VIEWS_DIR)/bfr_top_%.sdc: $(VIEWS_FINAL) $(VIEW_SPEF) $(LEVEL_SDC_FILES) flow/views/write_sdc.tcl flow/views/libraries.tcl
	mkdir -p $(VIEW_LOGS)
	PLATFORM_DIR=$(PLATFORM_DIR) BFR_CORNER=SS BFR_NETLIST=$(ROUTED_NETLIST) BFR_SPEF=$(VIEW_SPEF) \
	  BFR_SDC=constraints/$(SDC_PREFIX)$*.sdc BFR_OUT=$@ $(STA) -no_splash -exit flow/views/write_sdc.tcl > $(VIEW_LOGS)/sdc_$*.log 2>&1 \
	  || (tail -20 $(VIEW_LOGS)/sdc_$*.log; exit 1)
	test -s $@

$(VIEW_SCAN): $(VIEWS_FINAL) flow/views/scan_chains.py
	BFR_USED_SPARES=$(USED_SPARES) python3 flow/views/scan_chains.py $(FINAL_DIR)/scan_chains.tsv $(CHAIN_SUMMARY) $@ $(FINAL_DIR)/bfr_top.v

# Power and drop come from the level's own sign-off run (make signoff), whose power and ir checks
# take the bench's workload simulated on the final netlist, so the current per pin and strap rests on
# the same run as the limits. There is no rule for the report: a summary without its run stops here.
SIGNOFF_POWER_DIR ?= $(SIGNOFF_OUT)
POWER_SUMMARY_DEF ?= $(FINAL_DEF)
$(SIGNOFF_POWER_DIR)/report.json:
	@echo "power summary: no sign-off report $@; make signoff runs it"; exit 1

$(VIEW_POWER): $(SIGNOFF_POWER_DIR)/report.json $(POWER_SUMMARY_DEF) flow/views/power_summary.py
	mkdir -p $(@D)
	python3 flow/views/power_summary.py $(SIGNOFF_POWER_DIR) $(POWER_SUMMARY_DEF) $@ > /dev/null

# The committed summary, beside the level's committed views, must equal the one built from this
# checkout's sign-off run and stand in the committed manifest with its SHA-256.
COMMITTED_POWER = $(COMMITTED_VIEWS_DIR)/bfr_top_power.txt
CHECK_POWER ?= $(COMMITTED_POWER)
POWER_REPORT ?= $(CHECK_DIR)/power_summary.txt
.PHONY: power-summary power-summary-bad commit-power-summary
power-summary: $(VIEW_POWER) checks/views/check_power_summary.py
	mkdir -p $(dir $(POWER_REPORT))
	python3 checks/views/check_power_summary.py $(CHECK_POWER) $(VIEW_POWER) $(COMMITTED_VIEWS_DIR)/manifest.tsv \
	  $(COMMITTED_POWER) > $(POWER_REPORT); status=$$?; cat $(POWER_REPORT); exit $$status

# a copy of the committed summary with one strap current raised by 0.01 mA must fail the check
POWER_BAD_DIR = $(CHECK_DIR)/power_bad
power-summary-bad: $(VIEW_POWER) checks/views/check_power_summary.py
	mkdir -p $(POWER_BAD_DIR)
	python3 tests/faults/power_summary_current.py $(COMMITTED_POWER) VSS 3 0.01 $(POWER_BAD_DIR)/bfr_top_power.txt
	! $(MAKE) --no-print-directory power-summary CHECK_POWER=$(POWER_BAD_DIR)/bfr_top_power.txt POWER_REPORT=$(POWER_BAD_DIR)/report.txt
	grep -q '^power summary: FAIL, 1 lines differ$$' $(POWER_BAD_DIR)/report.txt

# the built summary into the committed folder, listed in its manifest with the run that made it
# (POWER_RUN, such as POWER_RUN='run 035')
POWER_RUN ?=
commit-power-summary: $(VIEW_POWER)
	test -n "$(POWER_RUN)"
	cp $(VIEW_POWER) $(COMMITTED_POWER)
	python3 flow/views/manifest.py add $(COMMITTED_VIEWS_DIR)/manifest.tsv $(COMMITTED_POWER) \
	  "make power-summary from the sign-off run of $(POWER_RUN)"

# committed views, taken from a finished build
commit-views: $(VIEW_MANIFEST)
	mkdir -p $(COMMITTED_VIEWS_DIR)
	cp $(VIEW_LEF) $(VIEW_LIBS) $(COMMITTED_VIEWS_DIR)/
	python3 flow/views/manifest.py commit $(VIEW_MANIFEST) $(COMMITTED_VIEWS_DIR)/manifest.tsv $(COMMITTED_VIEWS)

# checks of each view against the design that it came from
CHECK_DIR = $(VIEWS_DIR)/checks

# the netlist is proved equal to the files of the design list, each taken from VIEWS_RTL_DIR
VIEWS_RTL_FILES = $(addprefix $(abspath $(VIEWS_RTL_DIR))/,$(notdir $(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(VIEWS_DESIGN_JSON))))

# a copy of the final netlist with one input of the D cone of u_regs.axil_rvalid inverted, on which
# the equivalence check must fail with a difference (check-views-netlist-bad)
BAD_NETLIST_DIR = $(VIEWS_DIR)/bad_netlist
BAD_NETLIST = $(BAD_NETLIST_DIR)/bfr_top.v
$(BAD_NETLIST): $(VIEW_NETLIST) checks/views/bad_netlist.py
	mkdir -p $(@D)
	python3 checks/views/bad_netlist.py $(VIEW_NETLIST) u_regs.axil_rvalid B $@

# every arc of the model within 2 ps of the block's figure
OPTIMISTIC_PS = 2
PESSIMISTIC_PS = 2
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(CHECK_DIR)/block_$(corner).tsv)
check-views: check-views-lef check-views-liberty check-views-netlist check-views-scan

CHECK_LEF ?= $(VIEW_LEF)
check-views-lef: $(CHECK_LEF) $(VIEW_GDS) $(VIEW_DEF)
	mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) checks/views/check_lef.py $(CHECK_LEF) $(VIEW_DEF) $(VIEW_GDS) $(KEEPOUT_UM) > $(CHECK_DIR)/lef.txt; \
	  status=$$?; cat $(CHECK_DIR)/lef.txt; exit $$status

CHECK_LIB_DIR ?= $(VIEWS_DIR)
check-views-liberty: $(foreach corner,$(VIEW_CORNERS),$(CHECK_DIR)/liberty_$(corner).txt)

$(CHECK_DIR)/block_%.tsv: $(VIEW_NETLIST) $(VIEW_SPEF) $(MODEL_SDC) checks/views/port_timing.tcl
	mkdir -p $(CHECK_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) BFR_SIDE=block BFR_CORNER=$* BFR_NETLIST=$(VIEW_NETLIST) BFR_SPEF=$(VIEW_SPEF) \
	  BFR_SDC=$(MODEL_SDC) BFR_OUT=$@ $(STA) -no_splash -exit checks/views/port_timing.tcl > $(CHECK_DIR)/block_$*.log 2>&1 \
	  || (tail -20 $(CHECK_DIR)/block_$*.log; exit 1)

# the model in a wrapper of the block's ports, timed as a cell of the top
$(CHECK_DIR)/liberty_%.txt: $(CHECK_LIB_DIR)/bfr_top_%.lib $(CHECK_DIR)/block_%.tsv checks/views/wrapper.py checks/views/compare_arcs.py FORCE
	python3 checks/views/wrapper.py $(VIEW_NETLIST) $< $(CHECK_DIR)/wrapper_$*.v $(CHECK_DIR)/wrapper_$*.sdc
	PLATFORM_DIR=$(PLATFORM_DIR) BFR_SIDE=model BFR_CORNER=$* BFR_MODEL=$< BFR_WRAPPER=$(CHECK_DIR)/wrapper_$*.v \
	  BFR_WRAPPER_SDC=$(CHECK_DIR)/wrapper_$*.sdc BFR_OUT=$(CHECK_DIR)/model_$*.tsv \
	  $(STA) -no_splash -exit checks/views/port_timing.tcl > $(CHECK_DIR)/model_$*.log 2>&1 || (tail -20 $(CHECK_DIR)/model_$*.log; exit 1)
	python3 checks/views/compare_arcs.py $(CHECK_DIR)/block_$*.tsv $(CHECK_DIR)/model_$*.tsv $(VIEW_WORK)/bfr_top_$*.insertion.tsv \
	  $< $(OPTIMISTIC_PS) $(PESSIMISTIC_PS) $* $@

# the chain file against the netlist and the shift simulation through every chain
CHECK_SCAN ?= $(VIEW_SCAN)
check-views-scan: $(CHECK_SCAN) $(VIEW_NETLIST)
	$(MAKE) --no-print-directory scan-shift NUM_CORES=$(NUM_CORES) ROUTED_NETLIST=$(VIEW_NETLIST) OWN_DIR=$(CHECK_DIR) SCAN_SHIFT_REPORT=$(CHECK_DIR)/scan_shift.txt
	BFR_USED_SPARES=$(USED_SPARES) python3 checks/views/check_scan.py $(CHECK_SCAN) $(VIEW_NETLIST) $(CHECK_DIR)/scan_shift.txt

# the chain file against a copy of the netlist in which one spare flip-flop is renamed, which must fail
check-views-scan-unlisted: $(CHECK_SCAN) $(VIEW_NETLIST) $(CHECK_DIR)/scan_shift.txt
	mkdir -p $(CHECK_DIR)/unlisted_spare
	$(call unlisted_copy,$(VIEW_NETLIST),$(CHECK_DIR)/unlisted_spare/netlist.v)
	! BFR_USED_SPARES=$(USED_SPARES) python3 checks/views/check_scan.py $(CHECK_SCAN) $(CHECK_DIR)/unlisted_spare/netlist.v $(CHECK_DIR)/scan_shift.txt \
	  > $(CHECK_DIR)/unlisted_spare/check_scan.txt
	cat $(CHECK_DIR)/unlisted_spare/check_scan.txt
	grep -q '^scan view: 1 scan flip-flops of the netlist in no chain of the view: $(UNLISTED_NAME)' $(CHECK_DIR)/unlisted_spare/check_scan.txt

.PHONY: FORCE
FORCE:

include tools/views.mk

# The faster grade takes bfr's place, so its abstract must keep bfr's committed footprint, pins and pin
# positions; the check must fail on a copy with one pin moved by 0.144 um.
FOOTPRINT_REFERENCE = views/bfr_top.lef
FOOTPRINT_REPORT ?= $(LEVEL_RUNS)/abstract_footprint.txt
FOOTPRINT_BAD_DIR = $(CHECK_DIR)/footprint_bad
.PHONY: abstract-footprint abstract-footprint-bad

abstract-footprint: $(VIEW_LEF)
	python3 checks/views/footprint.py $(FOOTPRINT_REFERENCE) $(VIEW_LEF) $(FOOTPRINT_REPORT)

abstract-footprint-bad: $(VIEW_LEF)
	mkdir -p $(FOOTPRINT_BAD_DIR)
	python3 tests/faults/move_lef_pin.py $(VIEW_LEF) $(FOOTPRINT_BAD_DIR)/bfr_top.lef pc_axis_tready 0 0.144
	! python3 checks/views/footprint.py $(FOOTPRINT_REFERENCE) $(FOOTPRINT_BAD_DIR)/bfr_top.lef $(FOOTPRINT_BAD_DIR)/report.txt
	grep -q '^pin pc_axis_tready: shapes differs$$' $(FOOTPRINT_BAD_DIR)/report.txt
	grep -q '^footprint: FAIL, 1 differences' $(FOOTPRINT_BAD_DIR)/report.txt

# A bad input of check-views-liberty: the FF model written in one session with the SS and FF libraries
# loaded as two corners, where a divided or forwarded clock can take the slow corner's latency. The
# check must miss it.
MIXED_DIR = $(VIEWS_DIR)/mixed_corners
MIXED_MODEL = $(MIXED_DIR)/bfr_top_FF.lib
.PHONY: check-views-liberty-mixed
$(MIXED_MODEL): $(VIEWS_FINAL) $(VIEW_SPEF) $(MODEL_SDC) checks/views/mixed_corner_model.tcl flow/views/insertion.py tools/hooks/views_timing.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) BFR_ODB=$(ROUTED_ODB) BFR_SPEF=$(VIEW_SPEF) BFR_SDC=$(MODEL_SDC) BFR_OUT=$(MIXED_DIR)/bfr_top_FF \
	  $(PNR_RUN) checks/views/mixed_corner_model.tcl > $(MIXED_DIR)/model_FF.log 2>&1 || (tail -20 $(MIXED_DIR)/model_FF.log; exit 1)
	python3 flow/views/insertion.py $(MIXED_DIR)/bfr_top_FF.raw.lib $(MIXED_DIR)/bfr_top_FF.insertion.tsv $@

check-views-liberty-mixed: $(MIXED_MODEL) $(CHECK_DIR)/block_FF.tsv checks/views/wrapper.py checks/views/compare_arcs.py
	python3 checks/views/wrapper.py $(VIEW_NETLIST) $< $(MIXED_DIR)/wrapper_FF.v $(MIXED_DIR)/wrapper_FF.sdc
	PLATFORM_DIR=$(PLATFORM_DIR) BFR_SIDE=model BFR_CORNER=FF BFR_MODEL=$< BFR_WRAPPER=$(MIXED_DIR)/wrapper_FF.v \
	  BFR_WRAPPER_SDC=$(MIXED_DIR)/wrapper_FF.sdc BFR_OUT=$(MIXED_DIR)/model_FF.tsv \
	  $(STA) -no_splash -exit checks/views/port_timing.tcl > $(MIXED_DIR)/timing_FF.log 2>&1 || (tail -20 $(MIXED_DIR)/timing_FF.log; exit 1)
	! python3 checks/views/compare_arcs.py $(CHECK_DIR)/block_FF.tsv $(MIXED_DIR)/model_FF.tsv $(MIXED_DIR)/bfr_top_FF.insertion.tsv \
	  $< $(OPTIMISTIC_PS) $(PESSIMISTIC_PS) FF $(MIXED_DIR)/liberty_FF.txt
	grep -q '^result: MISS$$' $(MIXED_DIR)/liberty_FF.txt
