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

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------
# Not used by the layout: the ECO edits release 1.0's routed netlist by
# hand. Sign-off's equivalence check compares that edit with this
# netlist, which is synthesized exactly as release 1.0's top.

ECO1_DESIGN   := designs/$(ECO1).json

$(ECO1_DIR)/synth/inputs.sha: $(ECO1_SRC)/applied FORCE
	$(call digest,$(ECO1_SRC)/applied $(ECO1_DESIGN) constraints/aspidiske.func.sdc $(SYNTH_SCRIPT) tools/tools.mk,$(SLOW_LIBS) $(MACRO_LIBS_aspidiske) $(BLACKBOXES_aspidiske))

$(ECO1_DIR)/synth/aspidiske.v: $(ECO1_DIR)/synth/inputs.sha
	@echo "synthesis: $(ECO1)"
	@printf '%s\n' $(call rtl_files,$(ECO1)) > $(ECO1_DIR)/synth/files.txt
	@$(call synth_command,aspidiske,$(ECO1_DIR)/synth,$(ECO1_DIR)/synth/files.txt,constraints/aspidiske.func.sdc,$(MACRO_LIBS_aspidiske),$(BLACKBOXES_aspidiske),$(ECO1_DIR)/synth/synth.log)
	@cat $(ECO1_DIR)/synth/cells.txt

synth-$(ECO1): $(ECO1_DIR)/synth/aspidiske.v

.PHONY: synth-$(ECO1)

# ----------------------------------------------------------------------
# Layout ECO on release 1.0's final top database
# ----------------------------------------------------------------------
# The start is release 1.0's final database as make builds it; nothing
# of release 1.0's own stages reads these files.

ECO1_START    := $(BUILD)/aspidiske/final/aspidiske.odb
ECO1_LAYOUT   := flow/eco1/eco1.tcl flow/eco1/edit.tcl flow/common/*.tcl flow/aspidiske/setup.tcl \
                 flow/aspidiske/schedule.tcl flow/aspidiske/skew_schedule.tcl constraints/aspidiske.func.sdc \
                 $(PNR_HOOKS)

# $(1) stage, $(2) start database, $(3) more settings
define eco1_stage
@echo "eco1 $(1): aspidiske"
@mkdir -p $(ECO1_DIR)/$(1)
@FLOW_STAGE=$(1) FLOW_BUILD=$(BUILD) ECO_START=$(2) ECO_FOLDER=$(ECO1_DIR)/$(1) $(3) \
$(call pnr_command,flow/eco1/eco1.tcl,$(ECO1_DIR)/$(1)/$(1).log)
@$(call log_check,$(ECO1_DIR)/$(1)/$(1).log)
@grep -E '^eco: ' $(ECO1_DIR)/$(1)/$(1).log || true
endef

# route: the edit, placed and routed; timing: slacks of its endpoints on
# extracted wires and the hold buffers they need; hold: those buffers;
# final: fill and views.
$(ECO1_DIR)/route/inputs.sha: $(BUILD)/aspidiske/final/aspidiske.def FORCE
	$(call digest,$< $(ECO1_LAYOUT),$(MACRO_LIBS_aspidiske))

$(ECO1_DIR)/route/aspidiske.def: $(ECO1_DIR)/route/inputs.sha
	$(call eco1_stage,route,$(ECO1_START))

$(ECO1_DIR)/timing/inputs.sha: $(ECO1_DIR)/route/aspidiske.def FORCE
	$(call digest,$< $(ECO1_LAYOUT),)

$(ECO1_DIR)/timing/hold_fixes.txt: $(ECO1_DIR)/timing/inputs.sha
	$(call eco1_stage,timing,$(ECO1_DIR)/route/aspidiske.odb)

$(ECO1_DIR)/hold/inputs.sha: $(ECO1_DIR)/timing/hold_fixes.txt FORCE
	$(call digest,$< $(ECO1_DIR)/route/aspidiske.def $(ECO1_LAYOUT),)

$(ECO1_DIR)/hold/aspidiske.def: $(ECO1_DIR)/hold/inputs.sha
	$(call eco1_stage,hold,$(ECO1_DIR)/route/aspidiske.odb,ECO_FIXES=$(ECO1_DIR)/timing/hold_fixes.txt)

$(ECO1_DIR)/final/inputs.sha: $(ECO1_DIR)/hold/aspidiske.def FORCE
	$(call digest,$< $(ECO1_LAYOUT),)

$(ECO1_DIR)/final/aspidiske.def: $(ECO1_DIR)/final/inputs.sha
	$(call eco1_stage,final,$(ECO1_DIR)/hold/aspidiske.odb)

$(ECO1_DIR)/final/aspidiske.gds: $(ECO1_DIR)/final/aspidiske.def \
        $(BUILD)/tool_port/final/tool_port.gds flow/aspidiske/merge_gds.py
	@echo "gds: $(ECO1)"
	@klayout -zz -r flow/aspidiske/merge_gds.py \
	    -rd design=$< -rd gds=$@ -rd layer_map=$(LAYER_MAP) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(abspath $(ABSTRACT_DIR))/tool_port.lef" \
	    -rd cells="$(GDS_CELLS)" -rd partitions="$(BUILD)/tool_port/final/tool_port.gds" \
	    -rd empty='$(GDS_EMPTY)' > $(ECO1_DIR)/final/gds.log 2>&1 \
	    || { tail -n 20 $(ECO1_DIR)/final/gds.log; exit 1; }
	@tail -n 3 $(ECO1_DIR)/final/gds.log

route-$(ECO1): $(ECO1_DIR)/route/aspidiske.def
final-$(ECO1): $(ECO1_DIR)/final/aspidiske.def $(ECO1_DIR)/final/aspidiske.gds $(ECO1_DIR)/synth/aspidiske.v

.PHONY: route-$(ECO1) final-$(ECO1)

# ----------------------------------------------------------------------
# Release 1.0 is rebuilt bit for bit
# ----------------------------------------------------------------------
# runs/release-1.0.sha256 holds the digests of release 1.0's final DEF
# and GDS of both levels as built at 8 threads from 2f7386c. A release
# 1.1 build must reproduce them, since the ECO starts from that database.

check-release-1.0: final-tool_port final-aspidiske
	@echo "release 1.0 final views against runs/release-1.0.sha256"
	@cd $(BUILD) && sha256sum -c $(abspath runs/release-1.0.sha256)

.PHONY: check-release-1.0

# ----------------------------------------------------------------------
# Picture of the edit
# ----------------------------------------------------------------------
# The cells that the edit added, drawn in red over the routed top's GDS
# around the register block.

doc/images/aspidiske_eco1_cells.png: $(ECO1_DIR)/final/aspidiske.def $(ECO1_DIR)/final/aspidiske.gds \
        flow/eco1/picture.tcl flow/eco1/picture.py
	@echo "picture: $(ECO1)"
	@mkdir -p $(ECO1_DIR)/picture $(dir $@)
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_BOXES=$(ECO1_DIR)/picture/boxes.txt \
	    IMAGE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(abspath $(ABSTRACT_DIR))/tool_port.lef" \
	    openroad -no_splash -threads 1 -exit flow/eco1/picture.tcl > $(ECO1_DIR)/picture/boxes.log 2>&1 \
	    || { tail -n 20 $(ECO1_DIR)/picture/boxes.log; exit 1; }
	@QT_QPA_PLATFORM=offscreen klayout -zz -r flow/eco1/picture.py -rd gds=$(ECO1_DIR)/final/aspidiske.gds \
	    -rd boxes=$(ECO1_DIR)/picture/boxes.txt -rd png=$(ECO1_DIR)/picture/cells.png \
	    -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp > $(ECO1_DIR)/picture/picture.log 2>&1 \
	    || { tail -n 20 $(ECO1_DIR)/picture/picture.log; exit 1; }
	@convert $(ECO1_DIR)/picture/cells.png -resize 500x -colors 64 PNG8:$@

picture-$(ECO1): doc/images/aspidiske_eco1_cells.png

.PHONY: picture-$(ECO1)

# ----------------------------------------------------------------------
# Bad cases of the edit's own checks
# ----------------------------------------------------------------------
# Each case under tests/cases/eco_* spoils release 1.0's final database
# in a session of its own and runs the edit, which must stop with the
# message that the case names.

check-eco-cases: $(BUILD)/aspidiske/final/aspidiske.def
	@mkdir -p $(ECO1_DIR)/cases
	@for case in tests/cases/eco_*.tcl; do \
	    name=$$(basename $$case .tcl); log=$(ECO1_DIR)/cases/$$name.log; \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    if ( CHECK_BUILD=$(BUILD) FLOW_BUILD=$(BUILD) $(call pnr_command,$$case,$$log) ) > /dev/null 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; \
	    fi; \
	    if ! grep -qF "$$expect" $$log; then \
	        echo "$$case: did not fail with '$$expect'"; tail -n 5 $$log; exit 1; \
	    fi; \
	    echo "$$case: refused as expected"; grep -F "$$expect" $$log | head -n 1; \
	done

.PHONY: check-eco-cases
