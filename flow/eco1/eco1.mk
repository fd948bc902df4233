# ----------------------------------------------------------------------
# eco1.mk  Release 1.1: the MIN_FREE register as an ECO on release 1.0
# ----------------------------------------------------------------------
# Release 1.0's RTL, models and bench stay as they are. The patches in
# eco/ are applied to copies under $(BUILD)/aspidiske_eco1/src, which
# designs/aspidiske_eco1.json names. Every target that reads the ECO's
# design depends on eco1-sources, since a clean clone has no copy.

ECO1          := aspidiske_eco1
ECO1_DIR      := $(BUILD)/$(ECO1)
ECO1_SRC      := $(ECO1_DIR)/src
ECO1_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO1_TREES    := rtl models tb
ECO1_ORIGINALS = $(sort $(shell find $(ECO1_TREES) -type f))

$(ECO1_SRC)/inputs.sha: FORCE
	$(call digest,$(ECO1_ORIGINALS) $(ECO1_PATCHES),$(ECO1_TREES))

$(ECO1_SRC)/applied: $(ECO1_SRC)/inputs.sha
	@echo "eco1: patching copies of $(ECO1_TREES)"
	@rm -rf $(foreach tree,$(ECO1_TREES),$(ECO1_SRC)/$(tree))
	@cp -r $(ECO1_TREES) $(ECO1_SRC)/
	@for p in $(ECO1_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch --forward --batch -s -d $(ECO1_SRC) -i $(abspath $$p) \
	        || { echo "eco1: $$p does not apply"; exit 1; }; \
	done
	@touch $@

eco1-sources: $(ECO1_SRC)/applied

.PHONY: eco1-sources
