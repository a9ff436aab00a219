REPO      := $(abspath ../../..)
BUILD     ?= $(REPO)/build/xform
JOBS      ?= 2
UNITS     ?= 3
SEED      ?= 1
CASE_A    ?= wl1
CASE_B    ?= wl2
TEST      ?= main
VERILATOR ?= verilator
PYTHON    ?= python3
CASES     := $(REPO)/tests/cases/cases.txt

RTL := $(REPO)/rtl/bfr_transform.sv \
       $(REPO)/rtl/bfr_corner_turn.sv \
       $(REPO)/rtl/bfr_xform_ctrl.sv \
       $(REPO)/rtl/bfr_profile_store.sv \
       $(REPO)/rtl/bfr_pc_egress.sv \
       $(REPO)/rtl/bfr_bfly_unit.sv \
       $(REPO)/rtl/bfr_twiddle_rom.sv \
       $(REPO)/rtl/bfr_sincos_rom.sv \
       $(REPO)/rtl/bfr_sram_128x64.sv \
       $(REPO)/rtl/bfr_sram_256x64.sv \
       $(REPO)/rtl/bfr_clock_gate.sv

MODELS := $(REPO)/tb/models/fakeram7_128x64.sv \
          $(REPO)/tb/models/fakeram_256x64.sv \
          $(REPO)/tb/models/ICGx2_ASAP7_75t_R.sv

field = $(shell awk '$$1 == "$(1)" { print $$$(2) }' $(CASES))

OBJ := $(BUILD)/obj_u$(UNITS)

VERILATOR_FLAGS := --binary --timing -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-INITIALDLY -Wno-BLKSEQ \
                   --threads 1 -j $(JOBS) -GUNITS=$(UNITS) --top-module xform_tb \
                   -O2 -CFLAGS -O1

PLUSARGS = +dir_a=$(BUILD)/cases/$(CASE_A) +slot_a=$(call field,$(CASE_A),2) +n0_a=$(call field,$(CASE_A),4) \
           +dir_b=$(BUILD)/cases/$(CASE_B) +slot_b=$(call field,$(CASE_B),2) +n0_b=$(call field,$(CASE_B),4) \
           +verilator+rand+reset+2 +verilator+seed+$(SEED)

.PHONY: all lint sim throughput corrupt cases clean

all: lint sim throughput corrupt cases

lint:
	for units in 2 3 4 5 6; do \
	  $(VERILATOR) --lint-only -Wall -GBFLY_UNITS=$$units --top-module bfr_transform $(RTL) $(MODELS) || exit 1; \
	done

$(BUILD)/cases/%/expect.hex: $(REPO)/model/bfr_model.py
	mkdir -p $(dir $@)
	$(PYTHON) $(REPO)/model/bfr_model.py dump $* $(dir $@)

TB := unit_hazard_check.sv xform_tb.sv

$(OBJ)/Vxform_tb: $(RTL) $(MODELS) $(TB)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(OBJ) $(RTL) $(MODELS) $(TB)

CASE_FILES := $(BUILD)/cases/$(CASE_A)/expect.hex $(BUILD)/cases/$(CASE_B)/expect.hex

sim: $(OBJ)/Vxform_tb $(CASE_FILES)
	$(OBJ)/Vxform_tb +test=$(TEST) $(PLUSARGS)

throughput: $(OBJ)/Vxform_tb $(CASE_FILES)
	$(OBJ)/Vxform_tb +test=throughput $(PLUSARGS)

# a single flipped input bit must make the test fail
corrupt: $(OBJ)/Vxform_tb $(CASE_FILES)
	! $(OBJ)/Vxform_tb +test=main +corrupt $(PLUSARGS)

# every case of the generator, in pairs
cases:
	$(MAKE) sim CASE_A=wl0 CASE_B=wl3
	$(MAKE) sim CASE_A=cb0 CASE_B=flat
	$(MAKE) sim CASE_A=bw160a CASE_B=bw160b

clean:
	rm -rf $(BUILD)
