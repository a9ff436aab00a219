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
