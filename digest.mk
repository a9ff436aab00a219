# base layers of release 1.2, which ECO 2 must start from

BASE_DIGEST = signoff/bfr_release12_base.digest
BASE_DIGEST_ODB ?= $(FINAL_DIR)/bfr_top.odb
BASE_DIGEST_DIR = $(BUILD)/base_digest
# the ECO's rule takes this as a prerequisite, so a rebuild that differs stops it
BASE_DIGEST_CHECK = base-digest-check

.PHONY: base-digest base-digest-check

# instance list, rows and libraries of a final database
define base_digest_list
	rm -rf $(2) && mkdir -p $(2)
	BFR_ODB=$(1) BFR_OUT=$(2) $(PNR_RUN) flow/base_digest.tcl > $(2).log 2>&1 || (tail -20 $(2).log; exit 1)
	tail -1 $(2).log
endef

# digest built from a list, then written or compared
define base_digest_run
	python3 checks/base_digest.py $(1) $(2) $(BASE_DIGEST) --pnr-version '$(PNR_VERSION)' --synth-version '$(SYNTH_VERSION)' \
	  --flow-home '$(FLOW_HOME)' --platform-dir $(PLATFORM_DIR) --title "release 1.2's final database" --rule base-digest
endef

base-digest:
	$(call base_digest_list,$(BASE_DIGEST_ODB),$(BASE_DIGEST_DIR)/release)
	$(call base_digest_run,write,$(BASE_DIGEST_DIR)/release)

base-digest-check:
	$(call base_digest_list,$(BASE_DIGEST_ODB),$(BASE_DIGEST_DIR)/check)
	$(call base_digest_run,check,$(BASE_DIGEST_DIR)/check)
