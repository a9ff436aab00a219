REPO      := $(abspath ../../..)
BUILD     ?= $(REPO)/build/bfly
JOBS      ?= 2
UNIT      ?= 5
SEED      ?= 1
VERILATOR ?= verilator
PYTHON    ?= python3
MODEL     := $(REPO)/model/bfr_model.py

RTL := $(REPO)/rtl/bfr_bfly_unit.sv \
       $(REPO)/rtl/bfr_twiddle_rom.sv \
       $(REPO)/rtl/bfr_sincos_rom.sv \
       $(REPO)/rtl/bfr_clock_gate.sv \
       $(REPO)/tb/models/ICGx2_ASAP7_75t_R.sv

OBJECTS := $(BUILD)/unit$(UNIT)
BENCH   := $(OBJECTS)/Vbfly_tb
VECTORS := $(BUILD)/vectors_unit$(UNIT)_seed$(SEED).txt

MODEL_OPTION := $(if $(wildcard $(MODEL)),--model $(MODEL))

VERILATOR_FLAGS := --binary --timing -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
                   --threads 1 -j $(JOBS) -GUNIT=$(UNIT) --top-module bfly_tb \
                   -CFLAGS -O1

.PHONY: all lint vectors sim mutants clean

all: lint sim

lint:
	$(VERILATOR) --lint-only -Wall --top-module bfr_bfly_unit $(RTL)

vectors: $(VECTORS)

$(VECTORS): bfly_vectors.py $(wildcard $(MODEL)) $(wildcard $(REPO)/tests/cases/*)
	mkdir -p $(BUILD)
	$(PYTHON) bfly_vectors.py --unit $(UNIT) --seed $(SEED) $(MODEL_OPTION) $@

$(BENCH): $(RTL) bfly_tb.sv
	mkdir -p $(OBJECTS)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(OBJECTS) $(RTL) bfly_tb.sv

sim: $(BENCH) $(VECTORS)
	$(BENCH) +vectors=$(VECTORS) +verilator+rand+reset+2 +verilator+seed+$(SEED)

mutants: $(VECTORS)
	$(PYTHON) bfly_mutants.py --build $(BUILD)/mutants --vectors $(VECTORS) \
	  --unit $(UNIT) --jobs $(JOBS) --verilator "$(VERILATOR)" $(RTL)

clean:
	rm -rf $(BUILD)
