# ----------------------------------------------------------------------
# aspidiske.mk  Top-level layout, partition views and pictures
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------
# LEF and one timing view a corner, from the placed partition. Each
# view is written in a session of its own.

ABSTRACT_DIR     := $(BUILD)/tool_port/abstract
ABSTRACT_CORNERS := ss tt ff
ABSTRACT_VIEWS   := $(ABSTRACT_DIR)/tool_port.lef \
                    $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_DIR)/tool_port_$(corner).lib)

$(ABSTRACT_DIR)/inputs.sha: $(BUILD)/tool_port/detail/tool_port.def FORCE
	$(call digest,$< flow/aspidiske/abstract.tcl flow/common/settings.tcl flow/common/design.tcl constraints/tool_port.func.sdc,)

$(ABSTRACT_DIR)/tool_port.lef: $(ABSTRACT_DIR)/inputs.sha
	@echo "abstract: tool_port LEF"
	@FLOW_BUILD=$(BUILD) ABSTRACT_VIEW=lef \
	$(call pnr_command,flow/aspidiske/abstract.tcl,$(ABSTRACT_DIR)/lef.log)

$(ABSTRACT_DIR)/tool_port_%.lib: $(ABSTRACT_DIR)/inputs.sha
	@echo "abstract: tool_port timing view $*"
	@FLOW_BUILD=$(BUILD) ABSTRACT_VIEW=$* \
	$(call pnr_command,flow/aspidiske/abstract.tcl,$(ABSTRACT_DIR)/$*.log)

abstract-tool_port: $(ABSTRACT_VIEWS)

# ----------------------------------------------------------------------
# Top-level stages
# ----------------------------------------------------------------------
# Every top stage reads the partition views, and the floorplan sources
# the grid script. A change in either redoes the stages.

TOP_VIEWS_SHA := $(BUILD)/aspidiske/floorplan/views.sha

$(TOP_VIEWS_SHA): $(ABSTRACT_VIEWS) FORCE
	$(call digest,$(ABSTRACT_VIEWS) flow/aspidiske/pdn.tcl,)

$(BUILD)/aspidiske/floorplan/aspidiske.def: $(TOP_VIEWS_SHA)
$(BUILD)/aspidiske/global/aspidiske.def:    $(TOP_VIEWS_SHA)
$(BUILD)/aspidiske/detail/aspidiske.def:    $(TOP_VIEWS_SHA)
$(BUILD)/aspidiske/timing/summary.txt:      $(TOP_VIEWS_SHA)

# Constraints and taps of the placed top. Each run empties its --out
# folder, so this one has its own.
early-aspidiske-placed: $(BUILD)/aspidiske/detail/aspidiske.def
	signoff run signoff/aspidiske.toml -j $(THREADS) --out $(BUILD)/aspidiske/early-placed --early $<

.PHONY: abstract-tool_port early-aspidiske-placed

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------
# Drawn by OpenROAD at a fine resolution and scaled down for the
# documents.

PICTURES := doc/images/aspidiske_placed.png doc/images/tool_port_placed.png

define picture_rule
doc/images/$(1)_placed.png: $(BUILD)/$(1)/detail/$(1).def flow/aspidiske/picture.tcl
	@echo "picture: $(1)"
	@mkdir -p $(BUILD)/$(1)/picture $$(dir $$@)
	@QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(BUILD) PICTURE_LEVEL=$(1) PICTURE_DEF=$$< \
	PICTURE_IMAGE=$(BUILD)/$(1)/picture/$(1)_placed.png \
	openroad -no_splash -no_init -threads $(THREADS) -exit flow/aspidiske/picture.tcl \
	    > $(BUILD)/$(1)/picture/picture.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/picture/picture.log; exit 1; }
	@convert $(BUILD)/$(1)/picture/$(1)_placed.png -resize 1200x -colors 24 -strip $$@
endef

$(foreach level,$(LEVELS),$(eval $(call picture_rule,$(level))))

pictures: $(PICTURES)

.PHONY: pictures
