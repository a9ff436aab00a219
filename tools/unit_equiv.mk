# the top-level bench in poppy, and the unit assertions seen to fire on their mutants

POPPY ?= poppy
UNIT_BENCH_BUILD = build/unit_equiv/bench
UNIT_ASSERT_BUILD = build/unit_equiv/assert_mutants
UNIT_BENCH_TESTS = workload ordering backpressure malformed resets_core resets_mac resets_reg report_irq

.PHONY: unit-bench unit-assert-bad

$(UNIT_BENCH_BUILD)/files.f: design.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  print("\n".join("$(PROJECT_DIR)/" + path for path in design["files"] + design["bench"]["files"]))' > $@
	sed -i 's|^\($(PROJECT_DIR)/tb/models/fakeram7_128x64.sv\)$$|$(PROJECT_DIR)/tb/models/ICGx2_ASAP7_75t_R.sv\n\1|' $@

# the bench reads its cases relative to the project's root, so it runs from there
unit-bench: $(UNIT_BENCH_BUILD)/files.f
	for test in $(UNIT_BENCH_TESTS); do \
	  $(POPPY) sim -f $< --top bfr_tb --threads 1 --build-threads 1 --timescale 1ns/1ps --seed 1 \
	    +test=$$test +period_ns=0.892857 > $(UNIT_BENCH_BUILD)/$$test.log 2>&1; status=$$?; \
	  echo "$$test: exit $$status, $$(tail -n 1 $(UNIT_BENCH_BUILD)/$$test.log)"; \
	  test $$status -eq 0 && tail -n 1 $(UNIT_BENCH_BUILD)/$$test.log | grep -q '^BENCH PASS' || exit 1; \
	done

# each mutant must stop the workload run at its own assertion
unit-assert-bad: $(UNIT_BENCH_BUILD)/files.f
	while IFS='|' read -r name unit label expression; do \
	  mkdir -p $(UNIT_ASSERT_BUILD)/$$name; \
	  sed "$$expression" rtl/$$unit.sv > $(UNIT_ASSERT_BUILD)/$$name/$$unit.sv; \
	  ! cmp -s rtl/$$unit.sv $(UNIT_ASSERT_BUILD)/$$name/$$unit.sv || exit 1; \
	  sed "s|^$(PROJECT_DIR)/rtl/$$unit.sv$$|$(abspath $(UNIT_ASSERT_BUILD))/$$name/$$unit.sv|" $< > $(UNIT_ASSERT_BUILD)/$$name/files.f; \
	  line=$$(grep -n "^\s*$$label: assert" $(UNIT_ASSERT_BUILD)/$$name/$$unit.sv | cut -d: -f1); \
	  $(POPPY) sim -f $(UNIT_ASSERT_BUILD)/$$name/files.f --top bfr_tb --threads 1 --build-threads 1 --timescale 1ns/1ps \
	    --seed 1 +test=workload +period_ns=0.892857 > $(UNIT_ASSERT_BUILD)/$$name/sim.log 2>&1; \
	  hit=$$(grep -m 1 "$$unit.sv:$$line: \[ProcAssertFail\]" $(UNIT_ASSERT_BUILD)/$$name/sim.log); \
	  echo "$$name: $${hit:-no failure of $$label}"; \
	  test -n "$$hit" || exit 1; \
	done < checks/unit_equiv/assert_mutants.txt
