# base layers of each level's final database, which a later metal-only ECO must start from

BASE_DIGEST_bfr = signoff/bfr_base.digest
BASE_DIGEST_bfr-tri = signoff/bfr_tri_base.digest
BASE_DIGEST_bfr-fast = signoff/bfr_fast_base.digest
BASE_DIGEST = $(BASE_DIGEST_$(LEVEL))
# the release whose final database each digest was written from
BASE_DIGEST_RELEASE_bfr = 1.6
BASE_DIGEST_RELEASE_bfr-tri = 1.6
BASE_DIGEST_RELEASE_bfr-fast = 1.7
BASE_DIGEST_RELEASE = $(BASE_DIGEST_RELEASE_$(LEVEL))
BASE_DIGEST_ODB ?= $(FINAL_DIR)/bfr_top.odb
BASE_DIGEST_DIR = $(BUILD)/base_digest

.PHONY: base-digest base-digest-check base-digest-bad

# instance list, rows and libraries of a final database
define base_digest_list
	rm -rf $(2) && mkdir -p $(2)
	BFR_ODB=$(1) BFR_OUT=$(2) $(PNR_RUN) flow/base_digest.tcl > $(2).log 2>&1 || (tail -20 $(2).log; exit 1)
	tail -1 $(2).log
endef

# digest built from a list, then written or compared
define base_digest_run
	python3 checks/base_digest.py $(1) $(2) $(BASE_DIGEST) --pnr-version '$(PNR_VERSION)' --synth-version '$(SYNTH_VERSION)' \
	  --flow-home '$(FLOW_HOME)' --platform-dir $(PLATFORM_DIR) --title "release $(BASE_DIGEST_RELEASE)'s final database of $(LEVEL)" --rule '$(LEVEL_MAKE)base-digest'
endef

base-digest:
	$(call base_digest_list,$(BASE_DIGEST_ODB),$(BASE_DIGEST_DIR)/release)
	$(call base_digest_run,write,$(BASE_DIGEST_DIR)/release)

base-digest-check:
	$(call base_digest_list,$(BASE_DIGEST_ODB),$(BASE_DIGEST_DIR)/check)
	$(call base_digest_run,check,$(BASE_DIGEST_DIR)/check)

# A copy of the database with one logic cell moved by one site must fail the check on that cell's row
# and on nothing else.
BASE_DIGEST_BAD_DIR = $(BASE_DIGEST_DIR)/bad

base-digest-bad:
	rm -rf $(BASE_DIGEST_BAD_DIR) && mkdir -p $(BASE_DIGEST_BAD_DIR)
	BFR_ODB=$(BASE_DIGEST_ODB) BFR_OUT=$(BASE_DIGEST_BAD_DIR)/bfr_top.odb $(PNR_RUN) tests/faults/base_digest_move.tcl \
	  > $(BASE_DIGEST_BAD_DIR)/move.log 2>&1 || (tail -20 $(BASE_DIGEST_BAD_DIR)/move.log; exit 1)
	grep '^base_digest_move:' $(BASE_DIGEST_BAD_DIR)/move.log
	$(call base_digest_list,$(BASE_DIGEST_BAD_DIR)/bfr_top.odb,$(BASE_DIGEST_BAD_DIR)/list)
	if $(call base_digest_run,check,$(BASE_DIGEST_BAD_DIR)/list) > $(BASE_DIGEST_BAD_DIR)/check.txt; then \
	  cat $(BASE_DIGEST_BAD_DIR)/check.txt; echo 'base-digest-bad: the check passed on a moved cell'; exit 1; fi
	cat $(BASE_DIGEST_BAD_DIR)/check.txt
	y=$$(sed -n 's/^base_digest_move: .* in the row at y \([0-9.]*\) um$$/\1/p' $(BASE_DIGEST_BAD_DIR)/move.log); \
	  test -n "$$y" && grep -q "^base digest: row [0-9]* at y $$y um: .* contents differ$$" $(BASE_DIGEST_BAD_DIR)/check.txt
	grep -q '^base digest: FAIL against .*: 1 row, 0 masters, 0 versions and 0 kit files differ$$' $(BASE_DIGEST_BAD_DIR)/check.txt
	echo 'base-digest-bad: the check failed as it must, on the moved cell'"'"'s row alone'
