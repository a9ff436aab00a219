REPO    := $(abspath ../../..)
BUILD   := $(REPO)/build/frontend
RTL     := $(REPO)/rtl
CASES   := $(shell awk '!/^\#/ {print $$1}' $(REPO)/tests/cases/cases.txt)
JOBS    ?= 2
SEED    ?= 1

VERILATOR := verilator --binary --timing -j $(JOBS) --threads 1 -Wno-fatal -Wno-lint -Wno-style

DECODE_RTL   := $(RTL)/bfr_angle_decode.sv $(RTL)/bfr_sincos_rom.sv
ALIGN_RTL    := $(RTL)/bfr_phase_align.sv $(RTL)/bfr_cordic.sv $(RTL)/bfr_sincos_rom.sv
UNPACK_RTL   := $(RTL)/bfr_unpack.sv
FRONTEND_RTL := $(UNPACK_RTL) $(RTL)/bfr_angle_decode.sv $(ALIGN_RTL)

.PHONY: all lint plan vectors run clean

all: lint run

lint:
	verilator --lint-only -Wall $(DECODE_RTL) --top-module bfr_angle_decode
	verilator --lint-only -Wall $(ALIGN_RTL) --top-module bfr_phase_align
	verilator --lint-only -Wall $(UNPACK_RTL) --top-module bfr_unpack

# the decoder's step plan against its step list and read-after-write distances
plan:
	python3 decode_plan_check.py $(RTL)/bfr_angle_decode.sv

vectors: $(foreach c,$(CASES),$(BUILD)/vectors/$(c)/aligned.hex)

$(BUILD)/vectors/%/aligned.hex: $(REPO)/model/bfr_model.py
	python3 $(REPO)/model/bfr_model.py dump $* $(BUILD)/vectors/$*

$(BUILD)/decode/tb: $(DECODE_RTL) tb_tone_stage.sv
	$(VERILATOR) --top-module tb_tone_stage -GSTAGE=0 -Mdir $(BUILD)/decode -o tb $^

$(BUILD)/align/tb: $(ALIGN_RTL) tb_tone_stage.sv
	$(VERILATOR) --top-module tb_tone_stage -GSTAGE=1 -Mdir $(BUILD)/align -o tb $^

$(BUILD)/unpack/tb: $(UNPACK_RTL) tb_unpack.sv
	$(VERILATOR) --top-module tb_unpack -Mdir $(BUILD)/unpack -o tb $^

$(BUILD)/frontend/tb: $(FRONTEND_RTL) tb_frontend.sv
	$(VERILATOR) --top-module tb_frontend -Mdir $(BUILD)/frontend -o tb $(sort $^)

BENCHES := decode align unpack frontend

# every bench runs every case; a missing PASS line fails the run
run: plan vectors $(foreach b,$(BENCHES),$(BUILD)/$(b)/tb)
	@status=0; \
	for bench in $(BENCHES); do \
	  for case in $(CASES); do \
	    log=$(BUILD)/$$bench/$$case.log; \
	    timeout 120 $(BUILD)/$$bench/tb +vectors=$(BUILD)/vectors/$$case +verilator+seed+$(SEED) > $$log 2>&1; \
	    if grep -q '^PASS' $$log; then \
	      echo "PASS $$bench $$case $$(grep '^RESULT' $$log | tr '\n' ' ')"; \
	    else \
	      echo "FAIL $$bench $$case (see $$log)"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/decode $(BUILD)/align $(BUILD)/unpack $(BUILD)/frontend
