# ----------------------------------------------------------------------
# aspidiske.mk  Top-level layout, partition views and pictures
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------
# LEF and one timing view a corner, each written in a session of its
# own. The views come from the routed partition, whose models carry its
# clock tree delays. ABSTRACT_STAGE=detail starts the top early from the
# placed partition, with ideal clocks in the models.

ABSTRACT_STAGE   ?= final
ABSTRACT_DIR     := $(BUILD)/tool_port/abstract
ABSTRACT_CORNERS := ss tt ff
ABSTRACT_VIEWS   := $(ABSTRACT_DIR)/tool_port.lef \
                    $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_DIR)/tool_port_$(corner).lib)

$(ABSTRACT_DIR)/inputs.sha: $(BUILD)/tool_port/$(ABSTRACT_STAGE)/tool_port.def FORCE
	$(call digest,$< flow/aspidiske/abstract.tcl flow/common/settings.tcl flow/common/design.tcl $(FLOW_SDC_tool_port),$(ABSTRACT_STAGE))

$(ABSTRACT_DIR)/tool_port.lef: $(ABSTRACT_DIR)/inputs.sha
	@echo "abstract: tool_port LEF from $(ABSTRACT_STAGE)"
	@FLOW_BUILD=$(BUILD) ABSTRACT_VIEW=lef ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
	$(call pnr_command,flow/aspidiske/abstract.tcl,$(ABSTRACT_DIR)/lef.log)

$(ABSTRACT_DIR)/tool_port_%.lib: $(ABSTRACT_DIR)/inputs.sha
	@echo "abstract: tool_port timing view $* from $(ABSTRACT_STAGE)"
	@FLOW_BUILD=$(BUILD) ABSTRACT_VIEW=$* ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_SDC=$(FLOW_SDC_tool_port) \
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

.PHONY: abstract-tool_port

# ----------------------------------------------------------------------
# Clock tree, routing and finish
# ----------------------------------------------------------------------
# Each stage starts from the database of the one before. The partition
# views and the skew schedule feed every stage.

TOP_LAYOUT     := flow/common/*.tcl flow/aspidiske/setup.tcl flow/aspidiske/schedule.tcl \
                  flow/aspidiske/skew_schedule.tcl $(FLOW_SDC_aspidiske) $(PNR_HOOKS)
TOP_MACRO_LEFS := $(foreach macro,fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)

$(BUILD)/aspidiske/clock/inputs.sha: $(BUILD)/aspidiske/detail/aspidiske.def $(TOP_VIEWS_SHA) FORCE
	$(call digest,$< $(TOP_VIEWS_SHA) $(TOP_LAYOUT) flow/aspidiske/clock.tcl,)

$(BUILD)/aspidiske/groute/inputs.sha: $(BUILD)/aspidiske/clock/aspidiske.def FORCE
	$(call digest,$< $(TOP_LAYOUT) flow/aspidiske/route.tcl,)

$(BUILD)/aspidiske/route/inputs.sha: $(BUILD)/aspidiske/groute/aspidiske.def FORCE
	$(call digest,$< $(TOP_LAYOUT) flow/aspidiske/route.tcl,)

$(BUILD)/aspidiske/trim/inputs.sha: $(BUILD)/aspidiske/route/aspidiske.def FORCE
	$(call digest,$< $(TOP_LAYOUT) flow/aspidiske/route.tcl flow/aspidiske/trim.tcl,)

$(BUILD)/aspidiske/final/inputs.sha: $(BUILD)/aspidiske/trim/aspidiske.def FORCE
	$(call digest,$< $(TOP_LAYOUT) flow/aspidiske/finish.tcl,)

$(BUILD)/aspidiske/clock/aspidiske.def: $(BUILD)/aspidiske/clock/inputs.sha
	$(call stage_recipe,aspidiske,clock,detail)

$(BUILD)/aspidiske/groute/aspidiske.def: $(BUILD)/aspidiske/groute/inputs.sha
	$(call stage_recipe,aspidiske,groute,clock)

$(BUILD)/aspidiske/route/aspidiske.def: $(BUILD)/aspidiske/route/inputs.sha
	$(call stage_recipe,aspidiske,route,groute)

# The trim runs its passes one session each, the first from the routed
# database and each later one from the pass before.
TRIM_PASSES := $(shell sed -n 's/^set trim_passes *//p' flow/aspidiske/setup.tcl)

$(BUILD)/aspidiske/trim/aspidiske.def: $(BUILD)/aspidiske/trim/inputs.sha
	@for pass in $$(seq 1 $(TRIM_PASSES)); do \
	    echo "trim: aspidiske, pass $$pass"; \
	    previous=$$([ $$pass = 1 ] && echo route || echo trim); \
	    FLOW_LEVEL=aspidiske FLOW_STAGE=trim FLOW_PREVIOUS=$$previous FLOW_BUILD=$(BUILD) TRIM_PASS=$$pass \
	    $(call pnr_command,flow/common/run.tcl,$(BUILD)/aspidiske/trim/trim-$$pass.log); \
	    $(call log_check,$(BUILD)/aspidiske/trim/trim-$$pass.log); \
	    sed -n '/^partitions outside/p' $(BUILD)/aspidiske/trim/trim-$$pass.log; \
	done

$(BUILD)/aspidiske/final/aspidiske.def: $(BUILD)/aspidiske/final/inputs.sha
	$(call stage_recipe,aspidiske,final,trim)

# The partitions come from their own routed GDS. The kit's memories
# have no layout and stay empty cells.
$(BUILD)/aspidiske/final/aspidiske.gds: $(BUILD)/aspidiske/final/aspidiske.def \
        $(BUILD)/tool_port/final/tool_port.gds flow/aspidiske/merge_gds.py
	@echo "gds: aspidiske"
	@klayout -zz -r flow/aspidiske/merge_gds.py \
	    -rd design=$< -rd gds=$@ -rd layer_map=$(LAYER_MAP) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(abspath $(ABSTRACT_DIR))/tool_port.lef" \
	    -rd cells="$(GDS_CELLS)" -rd partitions="$(BUILD)/tool_port/final/tool_port.gds" \
	    -rd empty='$(GDS_EMPTY)' > $(BUILD)/aspidiske/final/gds.log 2>&1 \
	    || { tail -n 20 $(BUILD)/aspidiske/final/gds.log; exit 1; }
	@tail -n 3 $(BUILD)/aspidiske/final/gds.log

clock-aspidiske: $(BUILD)/aspidiske/clock/aspidiske.def
groute-aspidiske: $(BUILD)/aspidiske/groute/aspidiske.def
route-aspidiske: $(BUILD)/aspidiske/route/aspidiske.def
trim-aspidiske: $(BUILD)/aspidiske/trim/aspidiske.def
final-aspidiske: $(BUILD)/aspidiske/final/aspidiske.def $(BUILD)/aspidiske/final/aspidiske.gds

.PHONY: clock-aspidiske groute-aspidiske route-aspidiske trim-aspidiske final-aspidiske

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

# The routed top, with its wires, for the README. The partition's
# routed picture is drawn by its final stage.
define routed_picture_rule
doc/images/$(1)_routed.png: $(BUILD)/$(1)/final/$(1).def flow/aspidiske/picture.tcl
	@echo "picture: $(1) routed"
	@mkdir -p $(BUILD)/$(1)/picture $$(dir $$@)
	@QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(BUILD) PICTURE_LEVEL=$(1) PICTURE_DEF=$$< \
	PICTURE_IMAGE=$(BUILD)/$(1)/picture/$(1)_routed.png \
	openroad -no_splash -no_init -threads $(THREADS) -exit flow/aspidiske/picture.tcl \
	    > $(BUILD)/$(1)/picture/routed.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/picture/routed.log; exit 1; }
	@convert $(BUILD)/$(1)/picture/$(1)_routed.png -resize 1200x -colors 32 -strip $$@
endef

$(eval $(call routed_picture_rule,aspidiske))

pictures: $(PICTURES) $(foreach level,$(LEVELS),doc/images/$(level)_routed.png)

.PHONY: pictures
