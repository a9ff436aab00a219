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

endif

include digest.mk
