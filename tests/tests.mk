# top-level bench in Verilator, built as sign-off builds it
TESTS_DIR = build/tests
TESTS_JOBS ?= 4
BENCH_MODELS = $(addprefix tb/models/,ICGx2_ASAP7_75t_R.sv fakeram7_128x64.sv fakeram_256x64.sv)
VERILATOR_BENCH = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
  -j $(TESTS_JOBS) -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' --top-module bfr_tb

# bench binary $(1)/obj/bench from the RTL in folder $(2)
define build_bench
	rm -rf $(1)/obj && mkdir -p $(1)
	$(VERILATOR_BENCH) -Mdir $(1)/obj -o bench $(patsubst $(PROJECT_DIR)/rtl/%,$(2)/%,$(SOURCES)) $(BENCH_MODELS) tb/bfr_tb.sv \
	  > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

.PHONY: random-start store-single-bad

# reset runs and malformed from random register values, seeds 1 to 60, four runs at a time
RANDOM_START_DIR ?= $(TESTS_DIR)/random_start
RANDOM_START_RTL ?= rtl
RANDOM_START_TESTS ?= resets_core resets_mac resets_reg malformed
RANDOM_START_SEEDS ?= $(shell seq 1 60)

random-start:
	$(call build_bench,$(RANDOM_START_DIR),$(RANDOM_START_RTL))
	rm -rf $(RANDOM_START_DIR)/runs && mkdir -p $(RANDOM_START_DIR)/runs
	for test in $(RANDOM_START_TESTS); do for seed in $(RANDOM_START_SEEDS); do echo "$$test $$seed"; done; done \
	  | xargs -P $(TESTS_JOBS) -L 1 sh -c 'echo "$$0 seed $$1: $$(tests/bench_verdict.sh $(RANDOM_START_DIR)/obj/bench \
	    $(RANDOM_START_DIR)/runs/$$0.$$1.log +test=$$0 +verilator+rand+reset+2 +verilator+seed+$$1)" > $(RANDOM_START_DIR)/runs/$$0.$$1.verdict'
	cat $(RANDOM_START_DIR)/runs/*.verdict | sort -k1,1 -k3n > $(RANDOM_START_DIR)/summary.txt
	grep -v ': pass$$' $(RANDOM_START_DIR)/summary.txt || true
	runs=$$(( $(words $(RANDOM_START_TESTS)) * $(words $(RANDOM_START_SEEDS)) )); \
	  passed=$$(grep -c ': pass$$' $(RANDOM_START_DIR)/summary.txt); \
	  echo "random-start: $$passed of $$runs runs pass"; test "$$passed" = "$$runs"

# the pending store event is never cleared in a copy of the RTL, so the second store of report_irq
# meets it and store_single must stop the run
STORE_SINGLE_DIR = $(TESTS_DIR)/store_single_bad

store-single-bad:
	rm -rf $(STORE_SINGLE_DIR) && mkdir -p $(STORE_SINGLE_DIR)
	cp -r rtl $(STORE_SINGLE_DIR)/rtl
	sed -i 's/^\(\s*pending_profile_stored <= \)(reg_edge ? 1.b0 : pending_profile_stored) |/\1pending_profile_stored |/' \
	  $(STORE_SINGLE_DIR)/rtl/bfr_regs.sv
	! cmp -s rtl/bfr_regs.sv $(STORE_SINGLE_DIR)/rtl/bfr_regs.sv
	$(call build_bench,$(STORE_SINGLE_DIR),$(STORE_SINGLE_DIR)/rtl)
	echo "store-single-bad: $$(tests/bench_verdict.sh $(STORE_SINGLE_DIR)/obj/bench $(STORE_SINGLE_DIR)/run.log +test=report_irq)"
	grep -m1 'Assertion failed in .*u_regs\.store_single' $(STORE_SINGLE_DIR)/run.log

# report delay bench on a copy of the RTL whose STORED_SLOT changes one reg_clk cycle late; both
# phases must fail on the STATUS read one cycle after REPORT's edge
SLOT_LATE_DIR = $(TESTS_DIR)/slot_late
SLOT_LATE_PATCH ?= tests/faults/slot_late.patch
SLOT_LATE_SAYS = STATUS read taken at t \+ [45] gives STORED_SLOT = (1, expected 2|2, expected 1): FAIL
SLOT_LATE_FILES = $(patsubst $(PROJECT_DIR)/rtl/%,$(abspath $(SLOT_LATE_DIR))/rtl/%,$(SOURCES)) $(REPORT_DELAY_BENCH)

.PHONY: report-delay-slot-late slot-mutants

report-delay-slot-late:
	rm -rf $(SLOT_LATE_DIR) && mkdir -p $(SLOT_LATE_DIR)
	cp -r rtl $(SLOT_LATE_DIR)/rtl
	patch -d $(SLOT_LATE_DIR) -p1 < $(SLOT_LATE_PATCH)
	$(call simulate_report_delay,$(SLOT_LATE_DIR),$(SLOT_LATE_FILES),0)
	$(call simulate_report_delay,$(SLOT_LATE_DIR),$(SLOT_LATE_FILES),1)
	for phase in 0 1; do \
	  test "$$(cat $(SLOT_LATE_DIR)/sim_$$phase.status)" != 0 \
	    && grep -qE '$(SLOT_LATE_SAYS)' $(SLOT_LATE_DIR)/sim_$$phase.log \
	    && grep -q '^BENCH FAIL' $(SLOT_LATE_DIR)/sim_$$phase.log || exit 1; \
	done

# mutants of the stored slot logic, each run in report_irq
# A mutant is caught when the run reached the bench's checks and did not pass. A patch that does not
# apply, or a run that reached no check, leaves it without a verdict, which fails the target.
SLOT_MUTANT_DIR = $(TESTS_DIR)/slot_mutants
SLOT_MUTANTS ?= $(sort $(wildcard tests/mutants/*.patch))
SLOT_MUTANT_SUMMARY = $(SLOT_MUTANT_DIR)/summary.txt

slot-mutants:
	rm -rf $(SLOT_MUTANT_DIR) && mkdir -p $(SLOT_MUTANT_DIR)
	test -n "$(SLOT_MUTANTS)"
	for patch in $(SLOT_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  dir=$(SLOT_MUTANT_DIR)/$$name; \
	  mkdir -p $$dir && cp -r rtl $$dir/rtl || exit 1; \
	  if ! patch -s -d $$dir -p1 < $$patch > $$dir/patch.log 2>&1; then \
	    echo "$$name: no verdict, the patch does not apply" >> $(SLOT_MUTANT_SUMMARY); continue; \
	  fi; \
	  printf '%s\n' $(patsubst $(PROJECT_DIR)/rtl/%,$(abspath $(SLOT_MUTANT_DIR))/$$name/rtl/%,$(SOURCES)) \
	    $(abspath $(BENCH_MODELS) tb/bfr_tb.sv) > $$dir/files.f; \
	  $(call simulate_bench,$$dir,+test=report_irq); \
	  if ! grep -q '^check ' $$dir/sim.log; then \
	    verdict="no verdict, the run reached no check"; \
	  elif test "$$(cat $$dir/sim.status)" = 0 && grep -q '^BENCH PASS' $$dir/sim.log && ! grep -q 'FAIL' $$dir/sim.log; then \
	    verdict="survived"; \
	  else \
	    verdict="caught, $$(grep -m1 -E 'FAIL|[Ee]rror' $$dir/sim.log)"; \
	  fi; \
	  echo "$$name: $$verdict" >> $(SLOT_MUTANT_SUMMARY); \
	done
	echo "slot-mutants: $$(grep -c ': caught' $(SLOT_MUTANT_SUMMARY)) of $(words $(SLOT_MUTANTS)) caught" >> $(SLOT_MUTANT_SUMMARY)
	cat $(SLOT_MUTANT_SUMMARY)
	test "$$(grep -c ': caught' $(SLOT_MUTANT_SUMMARY))" = "$(words $(SLOT_MUTANTS))"

# the same runs in the team's simulator from random register values, one at a time
RANDOM_START_SIM_DIR ?= $(TESTS_DIR)/random_start_simulator
RANDOM_START_FILES ?= $(UNIT_BENCH_BUILD)/files.f

.PHONY: random-start-simulator

random-start-simulator: $(RANDOM_START_FILES)
	rm -rf $(RANDOM_START_SIM_DIR) && mkdir -p $(RANDOM_START_SIM_DIR)
	for test in $(RANDOM_START_TESTS); do for seed in $(RANDOM_START_SEEDS); do \
	  log=$(RANDOM_START_SIM_DIR)/$$test.$$seed.log; \
	  $(call simulate_bench_random,$<,$$seed,+test=$$test,$$log); status=$$?; \
	  if test $$status = 0 && tail -n 1 $$log | grep -q '^BENCH PASS'; then verdict=pass; \
	  else verdict="fail, exit $$status, $$(grep -m1 -E 'ERROR|Error|FAIL' $$log)"; fi; \
	  echo "$$test seed $$seed: $$verdict" >> $(RANDOM_START_SIM_DIR)/summary.txt; \
	done; done
	grep -v ': pass$$' $(RANDOM_START_SIM_DIR)/summary.txt || true
	runs=$$(( $(words $(RANDOM_START_TESTS)) * $(words $(RANDOM_START_SEEDS)) )); \
	  passed=$$(grep -c ': pass$$' $(RANDOM_START_SIM_DIR)/summary.txt); \
	  echo "random-start-simulator: $$passed of $$runs runs pass"; test "$$passed" = "$$runs"

# the sweep must fail on the assertion as first written, which judges the power-up state
UNHELD_DIR = $(TESTS_DIR)/store_single_unheld

.PHONY: random-start-unheld

random-start-unheld:
	rm -rf $(UNHELD_DIR) && mkdir -p $(UNHELD_DIR)
	cp -r rtl $(UNHELD_DIR)/rtl
	patch -d $(UNHELD_DIR) -p1 < tests/faults/store_single_unheld.patch
	! $(MAKE) --no-print-directory random-start RANDOM_START_RTL=$(UNHELD_DIR)/rtl RANDOM_START_DIR=$(UNHELD_DIR) \
	  RANDOM_START_TESTS=malformed > $(UNHELD_DIR)/make.log 2>&1
	grep ': fail, .*Assertion failed in .*u_regs\.store_single' $(UNHELD_DIR)/summary.txt
