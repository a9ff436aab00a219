# simulator steps of the own checks

POPPY ?= poppy

# four-state RTL simulation from power-up, in build folder $(1), with report $(2)
define simulate_four_state
	printf '%s\n' $(FOUR_STATE_FILES) > $(1)/files.f
	cd $(1) && $(POPPY) sim -f files.f --top bfr_four_state_tb --threads 1 --build-threads $(NUM_CORES) \
	  --timescale 1ps/1fs +report=$(abspath $(2)) > sim.log 2>&1; status=$$?; grep '^four_state:' sim.log; exit $$status
endef

# shift through every chain of netlist $(2) in build folder $(1), with the kit's cell models and no timing
# the exit status goes to sim.status, so that the judge still writes a report after a crash
define simulate_scan_shift
	printf '%s\n' $(abspath $(1))/models/*.v $(SCAN_SHIFT_MODELS) $(abspath $(2)) $(PROJECT_DIR)/checks/scan_shift/bfr_scan_shift_tb.sv > $(1)/files.f
	cd $(1) && $(POPPY) sim -f files.f --top bfr_scan_shift_tb --threads 1 --build-threads $(NUM_CORES) -nospecify \
	  --timescale 1ns/1ps +cycles=$$(cat cycles) > sim.log 2>&1; echo $$? > sim.status; grep '^scan_shift:' sim.log || true
endef

# report delay bench on the files listed in $(2), with reg_clk_en starting at $(3), in build folder $(1)
# it runs from the project root, where the bench finds its case file, and leaves its exit status in sim_$(3).status
define simulate_report_delay
	printf '%s\n' $(2) > $(1)/files.f
	$(POPPY) sim -f $(1)/files.f --top bfr_report_delay_tb --threads 1 --build-threads $(NUM_CORES) \
	  +reg_phase=$(3) > $(1)/sim_$(3).log 2>&1; echo $$? > $(1)/sim_$(3).status
	grep -E '^(check .*FAIL|report delay|test report_delay|BENCH)' $(1)/sim_$(3).log || true
endef

# top-level bench on the files listed in $(1)/files.f with plusargs $(2), from the project root
# one shell line, so that a loop can run it, leaving the exit status in $(1)/sim.status
simulate_bench = $(POPPY) sim -f $(1)/files.f --top bfr_tb --threads 1 --build-threads $(NUM_CORES) $(2) \
  > $(1)/sim.log 2>&1; echo $$? > $(1)/sim.status

# top-level bench on the files listed in $(1) from random register values in bfr_top, with seed $(2)
# and plusargs $(3), from the project root, into log $(4); one shell line for loops
simulate_bench_random = $(POPPY) sim -f $(1) --top bfr_tb --threads 1 --build-threads 1 --timescale 1ns/1ps --seed $(2) \
  --two-state=random:$(2) --two-state-module bfr_top $(3) +period_ns=$(CORE_PERIOD_NS) > $(4) 2>&1
