ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/infra
JOBS  ?= 2

RTL := \
  $(ROOT)/tb/models/ICGx2_ASAP7_75t_R.sv \
  $(ROOT)/rtl/bfr_sync.sv \
  $(ROOT)/rtl/bfr_clock_gate.sv \
  $(ROOT)/rtl/bfr_reset_ctrl.sv \
  $(ROOT)/rtl/bfr_async_fifo.sv \
  $(ROOT)/rtl/bfr_fb_ingress.sv \
  $(ROOT)/rtl/bfr_regs.sv

BENCH := $(CURDIR)/infra_tb.sv

TESTS  := fifo mac_reset core_reset registers replay events core_reset_writes reg_reset random_start
SEEDS  := 1 2 3
PHASES := 0 1

VERILATOR_FLAGS := --binary --timing --timescale 1ps/1fs -j $(JOBS) --threads 1 -Wno-fatal -Wno-WIDTH -Wno-ZERODLY

.PHONY: all lint bench run broken clean

all: lint run

lint:
	verilator --lint-only -Wall $(filter-out %ICGx2_ASAP7_75t_R.sv,$(RTL)) --top-module bfr_reset_ctrl \
	  $(ROOT)/tb/models/ICGx2_ASAP7_75t_R.sv -Wno-MULTITOP
	verilator --lint-only -Wall $(ROOT)/rtl/bfr_sync.sv $(ROOT)/rtl/bfr_clock_gate.sv $(ROOT)/tb/models/ICGx2_ASAP7_75t_R.sv \
	  $(ROOT)/rtl/bfr_async_fifo.sv $(ROOT)/rtl/bfr_fb_ingress.sv --top-module bfr_fb_ingress
	verilator --lint-only -Wall $(ROOT)/rtl/bfr_regs.sv --top-module bfr_regs

$(BUILD)/obj/infra_tb: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module infra_tb -Mdir $(BUILD)/obj -o infra_tb $(RTL) $(BENCH) \
	  > $(BUILD)/build.log 2>&1

bench: $(BUILD)/obj/infra_tb

run: bench
	@rm -f $(BUILD)/results.txt
	@for test in $(TESTS); do for seed in $(SEEDS); do for phase in $(PHASES); do \
	  timeout 600 $(BUILD)/obj/infra_tb +test=$$test +seed=$$seed +phase=$$phase \
	    +verilator+rand+reset+2 +verilator+seed+$$seed > $(BUILD)/$$test.$$seed.$$phase.log 2>&1; \
	  if grep -q "^PASS" $(BUILD)/$$test.$$seed.$$phase.log; then \
	    echo "PASS $$test seed $$seed phase $$phase" | tee -a $(BUILD)/results.txt; \
	  else \
	    echo "FAIL $$test seed $$seed phase $$phase" | tee -a $(BUILD)/results.txt; \
	  fi; \
	done; done; done
	@grep -h "^FIGURE" $(BUILD)/*.log | sort | uniq -c
	@! grep -q "^FAIL" $(BUILD)/results.txt

# each mutant must make the bench fail
MUTANTS := replay_both_phases event_overwrite tready_in_reset read_pointer_kept \
           entry_gate_in_reset entry_gate_any_entry

broken: $(BUILD)/obj/infra_tb
	@rm -f $(BUILD)/mutants.txt
	@for mutant in $(MUTANTS); do \
	  dir=$(BUILD)/mutant_$$mutant; rm -rf $$dir; mkdir -p $$dir; \
	  test=$$(python3 $(CURDIR)/mutate.py $$mutant $$dir $(RTL)) || exit 1; \
	  verilator $(VERILATOR_FLAGS) --top-module infra_tb -Mdir $$dir/obj -o infra_tb \
	    $(addprefix $$dir/,$(notdir $(RTL))) $(BENCH) > $$dir/build.log 2>&1 || exit 1; \
	  $$dir/obj/infra_tb +test=$$test +seed=1 +verilator+rand+reset+2 +verilator+seed+1 > $$dir/run.log 2>&1; \
	  if grep -q "^FAIL" $$dir/run.log; then \
	    echo "caught $$mutant: $$(grep -m1 ^ERROR $$dir/run.log)" | tee -a $(BUILD)/mutants.txt; \
	  else \
	    echo "missed $$mutant" | tee -a $(BUILD)/mutants.txt; \
	  fi; \
	done
	@! grep -q "^missed" $(BUILD)/mutants.txt

clean:
	rm -rf $(BUILD)/obj $(BUILD)/mutant_* $(BUILD)/*.log $(BUILD)/results.txt $(BUILD)/mutants.txt
