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

# Layers whose free tracks the LEF check reads: the level's routing
# layers from M3 and the one above them.
HANDOFF_SUPPLY_tool_port := M6
HANDOFF_SUPPLY_aspidiske := M9
HANDOFF_LAYERS_tool_port := M3 M4 M5 M6 M7
HANDOFF_LAYERS_aspidiske := M3 M4 M5 M6 M7 M8

# The top's models are built on the partition's handed-off models.
HANDOFF_MODEL_tool_port   =
HANDOFF_MODEL_aspidiske   = $(HANDOFF_DIR)/tool_port/tool_port_$(1).lib

# $(1) level, $(2) script, $(3) log; HANDOFF_* settings come first.
define handoff_session
FLOW_BUILD=$(BUILD) HANDOFF_LEVEL=$(1) \
$(call pnr_command,$(2),$(3))
@$(call log_check,$(3))
endef

# ----------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------

# $(1) level
define handoff_rules

$(HANDOFF_DIR)/$(1)/final.sha: FORCE
	$$(call digest,$(foreach kind,odb def v spef gds,$(BUILD)/$(1)/final/$(1).$(kind)),)

# Layout
$(HANDOFF_DIR)/$(1)/lef.sha: $(HANDOFF_DIR)/$(1)/final.sha FORCE
	$$(call digest,$$< flow/handoff/abstract.tcl tools/tools.mk,)

$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_DIR)/$(1)/lef.sha
	@echo "handoff: $(1) LEF"
	@$$(call handoff_session,$(1),flow/handoff/abstract.tcl,$(HANDOFF_DIR)/$(1)/lef.log)

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_DIR)/$(1)/final.sha
	@echo "handoff: $(1) GDS"
	@cp $(BUILD)/$(1)/final/$(1).gds $$@

# Netlists with and without the physical-only cells
$(HANDOFF_DIR)/$(1)/netlist.sha: $(HANDOFF_DIR)/$(1)/final.sha FORCE
	$$(call digest,$$< flow/handoff/netlist.tcl tools/tools.mk,)

$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_physical.v &: $(HANDOFF_DIR)/$(1)/netlist.sha
	@echo "handoff: $(1) netlists"
	@$$(call handoff_session,$(1),flow/handoff/netlist.tcl,$(HANDOFF_DIR)/$(1)/netlist.log)

# Parasitics: the flow's one extraction, from the kit's one rule set,
# serves every corner.
$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(HANDOFF_DIR)/$(1)/final.sha
	@echo "handoff: $(1) SPEF $$*"
	@cp $(BUILD)/$(1)/final/$(1).spef $$@

# Timing models, one session a corner
$(HANDOFF_DIR)/$(1)/model_%.sha: $(HANDOFF_DIR)/$(1)/final.sha $(call HANDOFF_MODEL_$(1),%) FORCE
	$$(call digest,$$(filter-out FORCE,$$^) flow/handoff/model.tcl $(HANDOFF_SCRIPTS) flow/$(1)/setup.tcl constraints/$(1).func.sdc tools/tools.mk,$$*)

$(HANDOFF_DIR)/$(1)/$(1)_%.lib $(HANDOFF_DIR)/$(1)/full_%.txt: $(HANDOFF_DIR)/$(1)/model_%.sha
	@echo "handoff: $(1) timing model $$*"
	@HANDOFF_CORNER=$$* $$(call handoff_session,$(1),flow/handoff/model.tcl,$(HANDOFF_DIR)/$(1)/model_$$*.log)

# Constraints of each mode, with the mean clock arrival written in
$(HANDOFF_DIR)/$(1)/sdc_%.sha: $(HANDOFF_DIR)/$(1)/full_ss.txt $(HANDOFF_DIR)/$(1)/full_ff.txt FORCE
	$$(call digest,constraints/$(1).$$*.sdc flow/handoff/constraints.tcl $(HANDOFF_DIR)/$(1)/full_ss.txt $(HANDOFF_DIR)/$(1)/full_ff.txt,)

$(HANDOFF_DIR)/$(1)/$(1).%.sdc: $(HANDOFF_DIR)/$(1)/sdc_%.sha
	@echo "handoff: $(1) constraints $$*"
	@tclsh flow/handoff/constraints.tcl $(1) $$* constraints/$(1).$$*.sdc \
	    $(HANDOFF_DIR)/$(1)/full_ss.txt $(HANDOFF_DIR)/$(1)/full_ff.txt $$@ > /dev/null

HANDOFF_VIEWS_$(1) := $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).gds \
    $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_physical.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc)

# ----------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------

$(HANDOFF_DIR)/$(1)/lef_check.sha: $(HANDOFF_DIR)/$(1)/$(1).lef FORCE
	$$(call digest,$$< flow/handoff/check_lef.py,$(HANDOFF_SUPPLY_$(1)) $(HANDOFF_LAYERS_$(1)))

$(HANDOFF_DIR)/$(1)/lef_check.txt: $(HANDOFF_DIR)/$(1)/lef_check.sha
	@echo "handoff: $(1) LEF check"
	@python3 flow/handoff/check_lef.py --lef $(HANDOFF_DIR)/$(1)/$(1).lef --tech-lef $$(TECH_LEF) \
	    --def $(BUILD)/$(1)/final/$(1).def --supply-layer $(HANDOFF_SUPPLY_$(1)) \
	    --layers $(HANDOFF_LAYERS_$(1)) > $$@.new || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@

# The views read back into a fresh session, as a consumer reads them
$(HANDOFF_DIR)/$(1)/readback.sha: $$(HANDOFF_VIEWS_$(1)) FORCE
	$$(call digest,$$(filter-out FORCE %.gds %.spef %.v,$$^) flow/handoff/readback.tcl $(HANDOFF_SCRIPTS) tools/tools.mk,)

$(HANDOFF_DIR)/$(1)/readback.txt: $(HANDOFF_DIR)/$(1)/readback.sha
	@echo "handoff: $(1) read back"
	@$$(call handoff_session,$(1),flow/handoff/readback.tcl,$(HANDOFF_DIR)/$(1)/readback.log)
	@cat $$@

# Digests of pattern stages are kept, so that the next call sees their
# dates unchanged.
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/model_$(corner).sha) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/sdc_$(mode).sha)

handoff-$(1): $$(HANDOFF_VIEWS_$(1)) $(HANDOFF_DIR)/$(1)/lef_check.txt $(HANDOFF_DIR)/$(1)/readback.txt

.PHONY: handoff-$(1)

endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

handoff: $(foreach level,$(LEVELS),handoff-$(level))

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
