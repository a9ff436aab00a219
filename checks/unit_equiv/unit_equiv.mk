UNIT_EQUIV_RELEASE = ac7018b
CORNER_TURN_RELEASE = 80bbef6
UNIT_EQUIV_BUILD = build/unit_equiv
UNIT_EQUIV_SOURCES = $(UNIT_EQUIV_BUILD)/src
UNIT_EQUIV_RUNS = $(abspath $(UNIT_EQUIV_BUILD))/runs
UNIT_EQUIV_UNITS = sram_128x64 sram_256x64 profile_store corner_turn
UNIT_EQUIV_MODULES = bfr_clock_gate bfr_sram_128x64 bfr_sram_256x64 bfr_corner_turn bfr_profile_store
UNIT_EQUIV_PATTERN = bfr_clock_gate|bfr_sram_128x64|bfr_sram_256x64|bfr_corner_turn|bfr_profile_store
UNIT_EQUIV_TIMEOUT = 3600

.PHONY: unit-equiv unit-equiv-bad unit-equiv-sources unit-equiv-corner-turn unit-equiv-others

# release 1.1's units, renamed so that both releases stand in one design
$(UNIT_EQUIV_SOURCES)/release11.sv:
	mkdir -p $(@D)
	for module in $(UNIT_EQUIV_MODULES); do git show $(UNIT_EQUIV_RELEASE):rtl/$$module.sv || exit 1; echo; done \
	  | sed -E 's/\b($(UNIT_EQUIV_PATTERN))\b/\1_release11/g' > $@.new
	mv $@.new $@

# release 1.2's corner turn, renamed in the same way
# Its bank read request indexes lane_enable with a signed value, which lies past the end for two
# rotations. The simulator reads 0 there and synthesis bit 0 of the index, so the copy reads x,
# which the proof takes as a free value in every step, and the proof covers both.
RELEASE12_INDEX = lane_enable\[2'\(bank - int'\(rd_tone\[2:1\]\)\)\]

$(UNIT_EQUIV_SOURCES)/release12.sv:
	mkdir -p $(@D)
	for module in bfr_clock_gate bfr_sram_128x64 bfr_corner_turn; do git show $(CORNER_TURN_RELEASE):rtl/$$module.sv || exit 1; echo; done \
	  | sed -E 's/\b($(UNIT_EQUIV_PATTERN))\b/\1_release12/g' \
	  | sed -E "s/$(RELEASE12_INDEX)/(2'(bank - int'(rd_tone[2:1])) < 0 ? 1'bx : \0)/" > $@.new
	test "$$(grep -c "< 0 ? 1'bx : lane_enable" $@.new)" = 1
	mv $@.new $@

# wrappers whose macro gate drops every write to address 0
$(UNIT_EQUIV_SOURCES)/dropped_write/bfr_sram_%.sv: rtl/bfr_sram_%.sv
	mkdir -p $(@D)
	sed 's/^\(\s*\.enable\s*\)(ce),/\1(ce \& ~(we \& addr == 0)),/' $< > $@
	! cmp -s $< $@

unit-equiv-sources: $(UNIT_EQUIV_SOURCES)/release11.sv $(UNIT_EQUIV_SOURCES)/release12.sv \
  $(UNIT_EQUIV_SOURCES)/dropped_write/bfr_sram_128x64.sv $(UNIT_EQUIV_SOURCES)/dropped_write/bfr_sram_256x64.sv

# one task of one unit: $(1) unit, $(2) task, $(3) status that passes
# Only the status that the task must end with passes, so an error, a time-out, an undecided
# run or an unreached cover fails the target.
define unit_equiv_task
	rm -rf $(UNIT_EQUIV_RUNS)/$(1)_$(2)
	cd checks/unit_equiv && timeout $(UNIT_EQUIV_TIMEOUT) sby -f -d $(UNIT_EQUIV_RUNS)/$(1)_$(2) $(1).sby $(2) \
	  > /dev/null 2>&1 || true
	grep -E "summary: (Elapsed clock|.*failed assertion|.*reached cover|successful)|DONE" $(UNIT_EQUIV_RUNS)/$(1)_$(2)/logfile.txt \
	  | sed 's/^.*\] //'
	test -e $(UNIT_EQUIV_RUNS)/$(1)_$(2)/$(3)

endef

# The corner turn's proof (two solver processes) runs beside the other tasks (at most two), so
# that the whole check takes about eight minutes on four threads.
unit-equiv: unit-equiv-sources
	$(MAKE) --no-print-directory -j 2 -O unit-equiv-corner-turn unit-equiv-others

unit-equiv-corner-turn: unit-equiv-sources
	$(call unit_equiv_task,corner_turn,proof,PASS)

unit-equiv-others: unit-equiv-sources
	$(call unit_equiv_task,corner_turn,cover,PASS)
	$(call unit_equiv_task,sram_128x64,proof,PASS)
	$(call unit_equiv_task,sram_256x64,proof,PASS)
	$(call unit_equiv_task,profile_store,proof,PASS)
	$(call unit_equiv_task,profile_store,cover,PASS)

unit-equiv-bad: unit-equiv-sources
	$(foreach unit,$(UNIT_EQUIV_UNITS),$(call unit_equiv_task,$(unit),dropped_write,FAIL))
