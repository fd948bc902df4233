# ----------------------------------------------------------------------
# handoff.mk  Hand-off views of both levels
# ----------------------------------------------------------------------
# Every view is written from the final routed databases, which no rule
# here rebuilds: they are read by content only, and a missing one stops
# the target. Each stage keeps a digest of its inputs, as the flow does.

HANDOFF_DIR      := $(BUILD)/handoff
HANDOFF_CORNERS  := ss tt ff
HANDOFF_MODES    := func shift
HANDOFF_SCRIPTS  := flow/common/settings.tcl flow/common/design.tcl

# Each named view set has its own folder and is written from one level's
# final databases in its source folder.
HANDOFF_VIEWS    := $(LEVELS)

handoff_level  = $(or $(HANDOFF_LEVEL_$(1)),$(1))
handoff_source = $(or $(HANDOFF_SOURCE_$(1)),$(BUILD)/$(1)/final)

# Layers whose free tracks the LEF check reads: the level's routing
# layers from M3 and the one above them.
HANDOFF_SUPPLY_tool_port := M6
HANDOFF_SUPPLY_aspidiske := M9
HANDOFF_LAYERS_tool_port := M3 M4 M5 M6 M7
HANDOFF_LAYERS_aspidiske := M3 M4 M5 M6 M7 M8

# The top's models are built on the partition's handed-off models.
HANDOFF_MODEL_tool_port   =
HANDOFF_MODEL_aspidiske   = $(HANDOFF_DIR)/tool_port/tool_port_$(1).lib

# $(1) view name, $(2) script, $(3) log; HANDOFF_* settings come first.
define handoff_session
FLOW_BUILD=$(BUILD) HANDOFF_LEVEL=$(call handoff_level,$(1)) \
HANDOFF_SOURCE=$(call handoff_source,$(1)) HANDOFF_FOLDER=$(HANDOFF_DIR)/$(1) \
$(call pnr_command,$(2),$(3))
@$(call log_check,$(3))
endef

# ----------------------------------------------------------------------
# Views of one set
# ----------------------------------------------------------------------

# $(1) view name, $(2) level, $(3) source folder
define handoff_rules

$(HANDOFF_DIR)/$(1)/final.sha: FORCE
	$$(call digest,$(foreach kind,odb def v spef gds,$(3)/$(2).$(kind)),)

# Layout
$(HANDOFF_DIR)/$(1)/lef.sha: $(HANDOFF_DIR)/$(1)/final.sha FORCE
	$$(call digest,$$< flow/handoff/abstract.tcl tools/tools.mk,)

$(HANDOFF_DIR)/$(1)/$(2).lef: $(HANDOFF_DIR)/$(1)/lef.sha
	@echo "handoff: $(1) LEF"
	@$$(call handoff_session,$(1),flow/handoff/abstract.tcl,$(HANDOFF_DIR)/$(1)/lef.log)

$(HANDOFF_DIR)/$(1)/$(2).gds: $(HANDOFF_DIR)/$(1)/final.sha
	@echo "handoff: $(1) GDS"
	@cp $(3)/$(2).gds $$@

# Netlists with and without the physical-only cells
$(HANDOFF_DIR)/$(1)/netlist.sha: $(HANDOFF_DIR)/$(1)/final.sha FORCE
	$$(call digest,$$< flow/handoff/netlist.tcl tools/tools.mk,)

$(HANDOFF_DIR)/$(1)/$(2).v $(HANDOFF_DIR)/$(1)/$(2)_physical.v &: $(HANDOFF_DIR)/$(1)/netlist.sha
	@echo "handoff: $(1) netlists"
	@$$(call handoff_session,$(1),flow/handoff/netlist.tcl,$(HANDOFF_DIR)/$(1)/netlist.log)

# Parasitics: the flow's one extraction, from the kit's one rule set,
# serves every corner.
$(HANDOFF_DIR)/$(1)/$(2)_%.spef: $(HANDOFF_DIR)/$(1)/final.sha
	@echo "handoff: $(1) SPEF $$*"
	@cp $(3)/$(2).spef $$@

# Timing models, one session a corner
$(HANDOFF_DIR)/$(1)/model_%.sha: $(HANDOFF_DIR)/$(1)/final.sha $(call HANDOFF_MODEL_$(2),%) FORCE
	$$(call digest,$$(filter-out FORCE,$$^) flow/handoff/model.tcl $(HANDOFF_SCRIPTS) flow/$(2)/setup.tcl constraints/$(2).func.sdc tools/tools.mk,$$*)

$(HANDOFF_DIR)/$(1)/$(2)_%.lib $(HANDOFF_DIR)/$(1)/full_%.txt: $(HANDOFF_DIR)/$(1)/model_%.sha
	@echo "handoff: $(1) timing model $$*"
	@HANDOFF_CORNER=$$* $$(call handoff_session,$(1),flow/handoff/model.tcl,$(HANDOFF_DIR)/$(1)/model_$$*.log)

# Constraints of each mode, with the mean clock arrival written in
$(HANDOFF_DIR)/$(1)/sdc_%.sha: $(HANDOFF_DIR)/$(1)/full_ss.txt $(HANDOFF_DIR)/$(1)/full_ff.txt FORCE
	$$(call digest,constraints/$(2).$$*.sdc flow/handoff/constraints.tcl $(HANDOFF_DIR)/$(1)/full_ss.txt $(HANDOFF_DIR)/$(1)/full_ff.txt,)

$(HANDOFF_DIR)/$(1)/$(2).%.sdc: $(HANDOFF_DIR)/$(1)/sdc_%.sha
	@echo "handoff: $(1) constraints $$*"
	@tclsh flow/handoff/constraints.tcl $(2) $$* constraints/$(2).$$*.sdc \
	    $(HANDOFF_DIR)/$(1)/full_ss.txt $(HANDOFF_DIR)/$(1)/full_ff.txt $$@ > /dev/null

# The functional constraints of the 1.2 GHz grade, from the grade's
# committed file, beside the 1.125 GHz grade's
$(HANDOFF_DIR)/$(1)/sdc_1200.sha: $(HANDOFF_DIR)/$(1)/full_ss.txt $(HANDOFF_DIR)/$(1)/full_ff.txt FORCE
	$$(call digest,constraints/$(2)_1200.func.sdc flow/handoff/constraints.tcl $(HANDOFF_DIR)/$(1)/full_ss.txt $(HANDOFF_DIR)/$(1)/full_ff.txt,)

$(HANDOFF_DIR)/$(1)/$(2)_1200.func.sdc: $(HANDOFF_DIR)/$(1)/sdc_1200.sha
	@echo "handoff: $(1) constraints func, 1.2 GHz grade"
	@tclsh flow/handoff/constraints.tcl $(2)_1200 func constraints/$(2)_1200.func.sdc \
	    $(HANDOFF_DIR)/$(1)/full_ss.txt $(HANDOFF_DIR)/$(1)/full_ff.txt $$@ > /dev/null

HANDOFF_FILES_$(1) := $(HANDOFF_DIR)/$(1)/$(2).lef $(HANDOFF_DIR)/$(1)/$(2).gds \
    $(HANDOFF_DIR)/$(1)/$(2).v $(HANDOFF_DIR)/$(1)/$(2)_physical.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(2)_$(corner).lib $(HANDOFF_DIR)/$(1)/$(2)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(2).$(mode).sdc) \
    $(HANDOFF_DIR)/$(1)/$(2)_1200.func.sdc

# ----------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------

$(HANDOFF_DIR)/$(1)/lef_check.sha: $(HANDOFF_DIR)/$(1)/$(2).lef FORCE
	$$(call digest,$$< flow/handoff/check_lef.py,$(HANDOFF_SUPPLY_$(2)) $(HANDOFF_LAYERS_$(2)))

$(HANDOFF_DIR)/$(1)/lef_check.txt: $(HANDOFF_DIR)/$(1)/lef_check.sha
	@echo "handoff: $(1) LEF check"
	@python3 flow/handoff/check_lef.py --lef $(HANDOFF_DIR)/$(1)/$(2).lef --tech-lef $$(TECH_LEF) \
	    --def $(3)/$(2).def --supply-layer $(HANDOFF_SUPPLY_$(2)) \
	    --layers $(HANDOFF_LAYERS_$(2)) > $$@.new || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@

# The views read back into a fresh session, as a consumer reads them
$(HANDOFF_DIR)/$(1)/readback.sha: $$(HANDOFF_FILES_$(1)) FORCE
	$$(call digest,$$(filter-out FORCE %.gds %.spef %.v,$$^) flow/handoff/readback.tcl $(HANDOFF_SCRIPTS) tools/tools.mk,)

$(HANDOFF_DIR)/$(1)/readback.txt: $(HANDOFF_DIR)/$(1)/readback.sha
	@echo "handoff: $(1) read back"
	@$$(call handoff_session,$(1),flow/handoff/readback.tcl,$(HANDOFF_DIR)/$(1)/readback.log)
	@cat $$@

# Digests of pattern stages are kept, so that the next call sees their
# dates unchanged.
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/model_$(corner).sha) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/sdc_$(mode).sha)

handoff-$(1): $$(HANDOFF_FILES_$(1)) $(HANDOFF_DIR)/$(1)/lef_check.txt $(HANDOFF_DIR)/$(1)/readback.txt

.PHONY: handoff-$(1)

endef

$(foreach view,$(HANDOFF_VIEWS),$(eval $(call handoff_rules,$(view),$(call handoff_level,$(view)),$(call handoff_source,$(view)))))

handoff: $(foreach view,$(HANDOFF_VIEWS),handoff-$(view))

# Each case under tests/cases names the fault that the LEF check must
# report, or PASS.
check-handoff-cases:
	@mkdir -p $(HANDOFF_DIR)/cases
	@for case in tests/cases/handoff_*.lef; do \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    log=$(HANDOFF_DIR)/cases/$$(basename $$case .lef).log; \
	    status=0; \
	    python3 flow/handoff/check_lef.py --lef $$case --tech-lef $(TECH_LEF) \
	        --def tests/cases/handoff_tracks.def --supply-layer M6 --layers M3 M4 M5 M6 \
	        > $$log 2>&1 || status=$$?; \
	    if [ "$$expect" = PASS ]; then \
	        [ $$status -eq 0 ] || { echo "$$case: failed, but must pass"; cat $$log; exit 1; }; \
	        echo "$$case: passed as expected"; \
	    else \
	        [ $$status -eq 1 ] || { echo "$$case: exit $$status, but must fail"; cat $$log; exit 1; }; \
	        grep -q "^FAIL $$expect" $$log || { echo "$$case: did not fail on '$$expect'"; cat $$log; exit 1; }; \
	        echo "$$case: rejected as expected"; grep "^FAIL $$expect" $$log; \
	    fi; \
	done

.PHONY: handoff check-handoff-cases
