# simulator and place-and-route steps of the analyses

POPPY ?= poppy
CROSSTALK_SCRIPT = tools/crosstalk.tcl

# the top-level bench's workload run with toggle counts of the design, in build folder $(1), into SAIF $(2)
# The bench reads its cases relative to the project's root, so the run starts there.
define simulate_workload
	printf '%s\n' $(SOURCES) $(addprefix $(PROJECT_DIR)/,tb/models/ICGx2_ASAP7_75t_R.sv tb/models/fakeram7_128x64.sv \
	  tb/models/fakeram_256x64.sv tb/bfr_tb.sv analysis/bfr_power_tb.sv) > $(1)/files.f
	$(POPPY) verilate --binary --timing --trace-saif --trace-underscore -Wno-fatal --top-module bfr_power_tb \
	  -f $(1)/files.f -j $(ANALYSIS_CORES) --Mdir $(1)/obj > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
	$(1)/obj/Vbfr_power_tb +test=workload +period_ns=$(CORE_PERIOD_NS) +saif=$(2) > $(1)/run.log 2>&1 || (tail -20 $(1)/run.log; exit 1)
	grep -q '^BENCH PASS' $(1)/run.log || (tail -20 $(1)/run.log; exit 1)
endef

# the same run on netlist $(2), with the cell models in $(1)/models, into SAIF $(3)
# The models carry no timescale, so one is given: their flip-flops switch 0.02 ns after the clock.
define simulate_netlist_workload
	printf '%s\n' $(abspath $(1))/models/*.v $(addprefix $(PROJECT_DIR)/,tb/models/ICGx2_ASAP7_75t_R.sv tb/models/fakeram7_128x64.sv \
	  tb/models/fakeram_256x64.sv) $(abspath $(2)) $(addprefix $(PROJECT_DIR)/,tb/bfr_tb.sv analysis/bfr_power_tb.sv) > $(1)/files.f
	$(POPPY) verilate --binary --timing --trace-saif --trace-underscore -Wno-fatal --timescale 1ns/1ps \
	  --top-module bfr_power_tb -f $(1)/files.f -j $(ANALYSIS_CORES) --Mdir $(1)/obj > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
	$(1)/obj/Vbfr_power_tb +test=workload +period_ns=$(CORE_PERIOD_NS) +saif=$(3) > $(1)/run.log 2>&1 || (tail -20 $(1)/run.log; exit 1)
	grep -q '^BENCH PASS' $(1)/run.log || (tail -20 $(1)/run.log; exit 1)
endef
