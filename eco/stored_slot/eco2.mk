# ECO 2, the stored slot, made on the metal and via layers of release 1.2's routed database
# Release 1.2's RTL, bench and scripts stay as they are. The patches in eco/ are applied to a copy,
# which is synthesized for equivalence and simulated by the benches.

ECO_DIR = build/eco2

# the patched synthesis below is a make of its own in the ECO's folder, which must not see these rules
ifneq ($(BUILD),$(ECO_DIR)/bfr)
ECO_SRC = $(ECO_DIR)/src
ECO_JSON = $(ECO_SRC)/design.json
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb tb_extra design.json checks/four_state
ECO_SYNTH_NETLIST = $(ECO_DIR)/bfr/synth/bfr_top.v

.PHONY: eco2-sources eco2-synth ci-eco2

$(STAMP_DIR)/eco2_sources.sha256: always
	mkdir -p $(@D)
	find $(ECO_COPIED) $(ECO_PATCHES) -type f | sort | xargs sha256sum > $@.$$$$.new; cmp -s $@.$$$$.new $@ || mv $@.$$$$.new $@; rm -f $@.$$$$.new

# the patched copy of the sources
# Synthesis reads a design list's files from its own folder and sign-off from the project's root, so
# sign-off gets a second list that names the patched copies from the root.
eco2-sources: $(ECO_JSON)

ECO_SIGNOFF_JSON = $(ECO_DIR)/design.json

$(ECO_JSON): $(STAMP_DIR)/eco2_sources.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/checks
	cp -r rtl tb tb_extra design.json $(ECO_SRC)/
	cp -r checks/four_state $(ECO_SRC)/checks/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [sys.argv[3] + name for name in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[3] + name for name in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $@ $(ECO_SIGNOFF_JSON) $(ECO_SRC)/

# the patched RTL, synthesized as release 1.2 was: sign-off proves the ECO netlist equal to it
eco2-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_JSON)
	$(MAKE) --no-print-directory BUILD=$(ECO_DIR)/bfr DESIGN_JSON=$(ECO_JSON) RTL_FILES='$(ECO_SRC)/rtl/*.sv' synth

# the layout change on the routed release 1.2 database, then the flow's final report and GDS merge
ECO_RESULTS = $(ORFS_HOME)/results/asap7/bfr/eco2
ECO_FINAL_DIR = $(ECO_DIR)/final
ECO_FINAL_DEF = $(ECO_FINAL_DIR)/bfr_top.def
ECO_SCRIPTS = $(wildcard flow/eco2/*.tcl flow/eco2/*.py)
ECO_LAYOUT_ENV = BFR_OUT=$(ECO_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR)
# the changed nets stay below M6, so that the masks of M6 to M9 and their vias keep release 1.2's wires
ECO_ROUTE_LAYERS = M2-M5

.PHONY: eco2 eco2-layout

eco2: $(ECO_FINAL_DEF)

eco2-layout: $(ECO_RESULTS)/6_1_fill.odb

# Routing depends on the thread count, which is pinned like the flow's.
ECO_CORES := 4
$(ECO_RESULTS)/6_1_fill.odb: NUM_CORES = $(ECO_CORES)
$(ECO_RESULTS)/6_1_fill.odb: $(FINAL_DEF) $(ECO_SCRIPTS) eco/stored_slot_rtl.patch constraints/bfr_flow.sdc constraints/bfr_common.sdc
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	$(ECO_LAYOUT_ENV) BFR_START_ODB=$(FINAL_DIR)/bfr_top.odb BFR_START_CHAINS=$(FINAL_DIR)/scan_chains.tsv BFR_ROUTE_LAYERS=$(ECO_ROUTE_LAYERS) \
	  $(PNR_RUN) flow/eco2/stored_slot.tcl > $(ECO_RESULTS)/eco2_edit.log 2>&1 || (tail -20 $(ECO_RESULTS)/eco2_edit.log; exit 1)
	grep '^eco2:' $(ECO_RESULTS)/eco2_edit.log
	$(ECO_LAYOUT_ENV) BFR_ROUTE_LAYERS=$(ECO_ROUTE_LAYERS) \
	  $(PNR_RUN) flow/eco2/route_changed.tcl > $(ECO_RESULTS)/eco2_route.log 2>&1 || (tail -20 $(ECO_RESULTS)/eco2_route.log; exit 1)
	grep -E '^eco2:|Completing 100%' $(ECO_RESULTS)/eco2_route.log | tail -2
	test ! -s $(ECO_RESULTS)/route_drc.rpt
	python3 flow/eco2/splice_nets.py $(ECO_RESULTS)/eco2_edit.def $(ECO_RESULTS)/eco2_route.def \
	  $(ECO_RESULTS)/changed_nets.txt $(ECO_RESULTS)/eco2_spliced.def
	$(ECO_LAYOUT_ENV) $(PNR_RUN) flow/eco2/import.tcl > $(ECO_RESULTS)/eco2_import.log 2>&1 || (tail -20 $(ECO_RESULTS)/eco2_import.log; exit 1)
	grep -v '^#' $(ECO_RESULTS)/eco2_spliced.def > $(ECO_RESULTS)/spliced.body
	grep -v '^#' $(ECO_RESULTS)/eco2_routed.def > $(ECO_RESULTS)/routed.body
	cmp $(ECO_RESULTS)/spliced.body $(ECO_RESULTS)/routed.body && rm $(ECO_RESULTS)/spliced.body $(ECO_RESULTS)/routed.body
	$(ECO_LAYOUT_ENV) BFR_ODB=$(ECO_RESULTS)/eco2_routed.odb BFR_LAYER_RC=$(LAYER_RC) BFR_SDC=constraints/bfr_flow.sdc \
	  $(PNR_RUN) flow/eco2/timing.tcl > $(ECO_RESULTS)/eco2_timing.log 2>&1 || (tail -20 $(ECO_RESULTS)/eco2_timing.log; exit 1)
	grep '^eco2:' $(ECO_RESULTS)/eco2_timing.log
	cp $(ECO_RESULTS)/eco2_routed.odb $@

$(ECO_FINAL_DEF): $(ECO_RESULTS)/6_1_fill.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco2 do-6_report do-gds
	mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL_DIR)/bfr_top.odb
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_DIR)/bfr_top.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL_DIR)/bfr_top.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL_DIR)/bfr_top.spef
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_FINAL_DIR)/bfr_top.sdc
	cp $(ECO_RESULTS)/scan_chains.tsv $(ECO_RESULTS)/scan_chain_summary.tsv $(ECO_RESULTS)/spares_used.tsv \
	  $(ECO_RESULTS)/changed_nets.txt $(ECO_FINAL_DIR)/
	cp $(ECO_RESULTS)/6_final.def $@

# picture of the used spares (yellow), the free ones (blue) and the nets routed again (red), over the
# whole block and around the register block
.PHONY: eco2-picture
eco2-picture: $(ECO_FINAL_DEF) flow/eco2/picture.tcl flow/eco2/draw.py
	mkdir -p doc/images
	BFR_DEF=$(abspath $(ECO_FINAL_DEF)) BFR_CHANGED=$(abspath $(ECO_FINAL_DIR)/changed_nets.txt) BFR_USED=$(abspath $(ECO_USED_SPARES)) \
	  BFR_OUT=$(abspath $(ECO_DIR))/picture.tsv $(PNR_RUN) flow/eco2/picture.tcl > $(ECO_DIR)/picture.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/picture.log; exit 1)
	$(PYTHON_EXE) flow/eco2/draw.py $(ECO_DIR)/picture.tsv doc/images/eco2.png doc/images/eco2_registers.png 70 0 150 50

# metal and via layers whose wiring the ECO changed
.PHONY: eco2-layers
eco2-layers: $(ECO_FINAL_DEF)
	mkdir -p $(ECO_REPORTS)
	python3 flow/eco2/layers.py $(FINAL_DEF) $(ECO_FINAL_DEF) $(ECO_REPORTS)/layers.txt

# ECO 2 after release 1.2: its start database's digest, patched sources, layout, views, sign-off and own checks
.PHONY: eco2-signoff
eco2-signoff:
	$(MAKE) $(BASE_DIGEST_CHECK)
	$(MAKE) eco2-sources
	$(MAKE) eco2-synth
	$(MAKE) eco2
	$(MAKE) eco2-views-built
	$(MAKE) eco2-layers
	signoff run signoff/bfr_eco2.toml --out build/signoff/eco2 $(SIGNOFF_FLAGS); status=$$?; \
	  $(MAKE) eco2-own-verdict || status=1; exit $$status

# hand-off views of the ECO design, built and checked by the rules of release 1.2's views
ECO_VIEWS_DIR = $(ECO_DIR)/views
ECO_USED_SPARES = $(ECO_FINAL_DIR)/spares_used.tsv
ECO_VIEWS_VARS = FINAL_DIR=$(ECO_FINAL_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) COMMITTED_VIEWS_DIR=views/eco2 \
  VIEWS_RTL_DIR=$(ECO_SRC)/rtl VIEWS_DESIGN_JSON=$(ECO_JSON) VIEWS_SIGNOFF_CONFIG=signoff/bfr_eco2.toml \
  VIEWS_EQ_HINTS=$(ECO_DIR)/bfr/synth/stages USED_SPARES=$(ECO_USED_SPARES)
.PHONY: eco2-views eco2-views-built eco2-check-views eco2-commit-views

eco2-views-built: $(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory $(ECO_VIEWS_VARS) $(ECO_VIEWS_DIR)/bfr_top.lef $(foreach corner,SS TT FF,$(ECO_VIEWS_DIR)/bfr_top_$(corner).lib)

eco2-views: $(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory $(ECO_VIEWS_VARS) views VIEWS_RUN='$(VIEWS_RUN)'

eco2-check-views: $(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory $(ECO_VIEWS_VARS) check-views

eco2-commit-views: $(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory $(ECO_VIEWS_VARS) commit-views VIEWS_RUN='$(VIEWS_RUN)'

# the project's own checks on the ECO design; stage margins, correlation and the hold margin belong
# to release 1.2's flow, whose routed design the ECO keeps
ECO_OWN_DIR = $(ECO_DIR)/own
ECO_REPORTS = runs/eco2
ECO_OWN_CHECKS = eco2-base-digest eco2-check-floorplan eco2-check-scan eco2-scan-shift eco2-four-state eco2-utilization \
  eco2-slvt-routed eco2-check-views eco2-crosstalk eco2-hold-buffers eco2-standby-leakage eco2-spares-check \
  eco2-report-delay eco2-mutants
.PHONY: eco2-own-checks eco2-own-verdict eco2-base-digest eco2-check-floorplan eco2-four-state eco2-utilization \
  eco2-slvt-routed eco2-hold-buffers eco2-standby-leakage eco2-spares-check

eco2-own-checks: $(ECO_OWN_CHECKS)

eco2-own-verdict:
	$(MAKE) --no-print-directory own-verdict OWN_CHECKS="$(ECO_OWN_CHECKS)" OWN_DIR=$(ECO_OWN_DIR) OWN_KEYS='^eco2-'

# release 1.2's rebuilt database is the one that the digest describes
eco2-base-digest: $(FINAL_DEF)
	mkdir -p $(ECO_REPORTS)
	$(MAKE) --no-print-directory base-digest-check | tee $(ECO_REPORTS)/base_digest.txt

eco2-check-floorplan: $(ECO_FINAL_DEF)
	mkdir -p $(ECO_OWN_DIR) $(ECO_REPORTS)
	BFR_DEF=$(ECO_FINAL_DEF) BFR_CONFIG=flow/config.mk BFR_REPORT=$(ECO_REPORTS)/floorplan_check.txt \
	  $(call run_check,checks/check_floorplan.tcl,$(ECO_OWN_DIR)/check_floorplan.log)

eco2-four-state: $(ECO_JSON)
	mkdir -p $(ECO_REPORTS)
	$(MAKE) --no-print-directory four-state FOUR_STATE_RTL=$(abspath $(ECO_SRC)/rtl) FOUR_STATE_BENCH=$(abspath $(ECO_SRC)/checks/four_state) \
	  FOUR_STATE_DIR=$(ECO_OWN_DIR)/four_state FOUR_STATE_REPORT=$(ECO_REPORTS)/four_state.txt DESIGN_JSON=$(ECO_JSON)

eco2-utilization: $(ECO_FINAL_DEF)
	mkdir -p $(ECO_REPORTS)
	$(MAKE) --no-print-directory utilization ROUTED_ODB=$(ECO_FINAL_DIR)/bfr_top.odb OWN_DIR=$(ECO_OWN_DIR) UTILIZATION_REPORT=$(ECO_REPORTS)/utilization.txt

eco2-slvt-routed: $(ECO_FINAL_DEF)
	mkdir -p $(ECO_REPORTS)
	python3 checks/slvt_share.py $(ECO_FINAL_DEF) $(ECO_REPORTS)/slvt_share.txt

# no new hold buffer: the count must equal release 1.2's
eco2-hold-buffers: $(ECO_FINAL_DEF)
	mkdir -p $(ECO_REPORTS)
	python3 checks/hold_buffers/count.py $(ECO_FINAL_DIR)/bfr_top.v $(HOLD_BUFFER_LIMIT) $(ECO_REPORTS)/hold_buffers.txt
	python3 checks/hold_buffers/count.py $(FINAL_DIR)/bfr_top.v $(HOLD_BUFFER_LIMIT) $(ECO_OWN_DIR)/hold_buffers_release12.txt
	eco=$$(sed -n '1s/.*: \([0-9]*\), limit.*/\1/p' $(ECO_REPORTS)/hold_buffers.txt); \
	  release=$$(sed -n '1s/.*: \([0-9]*\), limit.*/\1/p' $(ECO_OWN_DIR)/hold_buffers_release12.txt); \
	  echo "hold buffers: $$eco in the ECO design, $$release in release 1.2"; test -n "$$eco" && test "$$eco" = "$$release"

eco2-standby-leakage: $(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory standby-leakage FINAL_DIR=$(ECO_FINAL_DIR) ANALYSIS_DIR=$(ECO_DIR)/analysis

# the spares that remain, by group, for the integration notes
eco2-spares-check: $(ECO_FINAL_DEF)
	mkdir -p $(ECO_OWN_DIR) $(ECO_REPORTS)
	$(MAKE) --no-print-directory spares SPARE_ODB=$(ECO_FINAL_DIR)/bfr_top.odb SPARE_LIST=$(ECO_OWN_DIR)/spares.tsv USED_SPARES=$(ECO_USED_SPARES)
	(echo '# spare cells of the ECO design, written by make eco2-spares-check (flow/spare_list.tcl)'; cat $(ECO_OWN_DIR)/spares.tsv) > $(ECO_REPORTS)/spares.tsv

include eco2_checks.mk

# the patched benches on the patched RTL, in continuous integration
ci-eco2: $(ECO_JSON)
	signoff run signoff/bfr_eco2.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco2_function

# own checks of the stored slot on the patched copy
# the report delay bench in both reg_clk phases; a copy with one more register on the slot's path,
# which that bench must fail on STORED_SLOT read one reg_clk cycle after REPORT's edge; and mutants of
# the new logic, each of which the top-level bench's report_irq run must fail
ECO_RTL_LIST = python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' $(ECO_JSON)
ECO_MODELS = $(addprefix $(ECO_SRC)/tb/models/,ICGx2_ASAP7_75t_R.sv fakeram7_128x64.sv fakeram_256x64.sv)
ECO_DELAY_BENCH = $(ECO_MODELS) $(ECO_SRC)/tb_extra/bfr_report_delay_tb.sv
ECO_DELAY_DIR = $(ECO_DIR)/report_delay
ECO_LATE_DIR = $(ECO_DIR)/slot_late
ECO_LATE_PATCH ?= eco/faults/slot_late.patch
ECO_LATE_SAYS = STATUS read taken at t \+ [45] gives STORED_SLOT = (1, expected 2|2, expected 1): FAIL
ECO_MUTANT_DIR = $(ECO_DIR)/mutants
ECO_MUTANTS ?= $(sort $(wildcard eco/mutants/*.patch))
ECO_MUTANT_SUMMARY = $(ECO_MUTANT_DIR)/summary.txt

.PHONY: eco2-report-delay eco2-report-delay-late eco2-mutants

eco2-report-delay: $(ECO_JSON)
	rm -rf $(ECO_DELAY_DIR) && mkdir -p $(ECO_DELAY_DIR)
	$(call simulate_report_delay,$(ECO_DELAY_DIR),$$($(ECO_RTL_LIST) $(ECO_SRC)) $(ECO_DELAY_BENCH),0)
	$(call simulate_report_delay,$(ECO_DELAY_DIR),$$($(ECO_RTL_LIST) $(ECO_SRC)) $(ECO_DELAY_BENCH),1)
	for phase in 0 1; do \
	  test "$$(cat $(ECO_DELAY_DIR)/sim_$$phase.status)" = 0 && grep -q '^BENCH PASS' $(ECO_DELAY_DIR)/sim_$$phase.log || exit 1; \
	done

eco2-report-delay-late: $(ECO_JSON)
	rm -rf $(ECO_LATE_DIR) && mkdir -p $(ECO_LATE_DIR)
	cp -r $(ECO_SRC)/rtl $(ECO_LATE_DIR)/rtl
	patch -d $(ECO_LATE_DIR) -p1 < $(ECO_LATE_PATCH)
	$(call simulate_report_delay,$(ECO_LATE_DIR),$$($(ECO_RTL_LIST) $(ECO_LATE_DIR)) $(ECO_DELAY_BENCH),0)
	$(call simulate_report_delay,$(ECO_LATE_DIR),$$($(ECO_RTL_LIST) $(ECO_LATE_DIR)) $(ECO_DELAY_BENCH),1)
	for phase in 0 1; do \
	  test "$$(cat $(ECO_LATE_DIR)/sim_$$phase.status)" != 0 \
	    && grep -qE '$(ECO_LATE_SAYS)' $(ECO_LATE_DIR)/sim_$$phase.log \
	    && grep -q '^BENCH FAIL' $(ECO_LATE_DIR)/sim_$$phase.log || exit 1; \
	done

# a mutant is caught when the run reached the bench's checks and did not pass; a patch that does
# not apply or a run that never reached a check leaves the mutant without a verdict
eco2-mutants: $(ECO_JSON)
	rm -rf $(ECO_MUTANT_DIR) && mkdir -p $(ECO_MUTANT_DIR)
	test -n "$(ECO_MUTANTS)"
	for patch in $(ECO_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  dir=$(ECO_MUTANT_DIR)/$$name; \
	  mkdir -p $$dir && cp -r $(ECO_SRC)/rtl $$dir/rtl || exit 1; \
	  if ! patch -s -d $$dir -p1 < $$patch > $$dir/patch.log 2>&1; then \
	    echo "$$name: no verdict, the patch does not apply" >> $(ECO_MUTANT_SUMMARY); continue; \
	  fi; \
	  printf '%s\n' $$($(ECO_RTL_LIST) $$dir) $(ECO_MODELS) $(ECO_SRC)/tb/bfr_tb.sv > $$dir/files.f; \
	  $(call simulate_bench,$$dir,+test=report_irq); \
	  if ! grep -q '^check ' $$dir/sim.log; then \
	    verdict="no verdict, the run reached no check"; \
	  elif test "$$(cat $$dir/sim.status)" = 0 && grep -q '^BENCH PASS' $$dir/sim.log && ! grep -q 'FAIL' $$dir/sim.log; then \
	    verdict="survived"; \
	  else \
	    verdict="caught, $$(grep -m1 -E 'FAIL|[Ee]rror' $$dir/sim.log)"; \
	  fi; \
	  echo "$$name: $$verdict" >> $(ECO_MUTANT_SUMMARY); \
	done
	echo "eco2-mutants: $$(grep -c ': caught' $(ECO_MUTANT_SUMMARY)) of $(words $(ECO_MUTANTS)) caught" >> $(ECO_MUTANT_SUMMARY)
	cat $(ECO_MUTANT_SUMMARY)
	test "$$(grep -c ': caught' $(ECO_MUTANT_SUMMARY))" = "$(words $(ECO_MUTANTS))"

endif

include digest.mk
