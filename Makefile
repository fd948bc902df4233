# ----------------------------------------------------------------------
# Makefile  Build, layout and checks of Aspidiske-TM
# ----------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS       ?= 4
BUILD         ?= build
FLOW_HOME     ?= /opt/orfs/flow
SIGNOFF_HOME  ?= /opt/signoff
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7

export THREADS FLOW_HOME PLATFORM_DIR

include tools/tools.mk
-include model/model.mk

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
FLAVORS       := LVT RVT SLVT
SLOW_LIBS     := $(foreach flavor,$(FLAVORS),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(flavor)_SS_nldm_2*.lib*)))

MACRO_LIBS_tool_port := $(LIB_DIR)/fakeregfile_64x64.lib
MACRO_LIBS_aspidiske := $(LIB_DIR)/fakeram7_256x256.lib \
                        $(LIB_DIR)/fakeregfile_128x64.lib \
                        $(LIB_DIR)/fakeregfile_64x64.lib

# The partitions are hardened, so the top is synthesized around them.
BLACKBOXES_tool_port :=
BLACKBOXES_aspidiske := tool_port

LEVELS        := tool_port aspidiske
DESIGNS       ?= designs

# The layout is implemented against the constraints of the 1.2 GHz grade
# and signed off at both grades.
FLOW_SDC_tool_port := constraints/tool_port_1200.func.sdc
FLOW_SDC_aspidiske := constraints/aspidiske_1200.func.sdc

rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGNS)/$(1).json"))["files"]))')

# ----------------------------------------------------------------------
# Content digests
# ----------------------------------------------------------------------
# A stage is redone when the content of its inputs changes, not their
# dates. Each stage keeps a digest of its inputs and settings, which is
# rewritten only when it differs, so that make sees a new date only then.

# $(1) files, $(2) settings text
define digest
@mkdir -p $(dir $@)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FORCE:
.PHONY: FORCE

FLOW_COMMON   := $(sort $(wildcard flow/common/*.tcl))

# ----------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------

# One layout session a stage. FLOW_PREVIOUS names the stage it starts
# from, and the session writes its database, DEF and netlist.
# $(1) level, $(2) stage, $(3) previous stage
define stage_recipe
@echo "$(2): $(1)"
@FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_PREVIOUS=$(3) FLOW_BUILD=$(BUILD) \
$(call pnr_command,flow/common/run.tcl,$(BUILD)/$(1)/$(2)/$(2).log)
@$(call log_check,$(BUILD)/$(1)/$(2)/$(2).log)
endef

# ----------------------------------------------------------------------
# Level rules
# ----------------------------------------------------------------------

define level_rules

# Synthesis
$(BUILD)/$(1)/synth/inputs.sha: FORCE
	$$(call digest,$(call rtl_files,$(1)) $(FLOW_SDC_$(1)) $(SYNTH_SCRIPT) tools/tools.mk,$(SLOW_LIBS) $(MACRO_LIBS_$(1)) $(BLACKBOXES_$(1)))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	@echo "synthesis: $(1)"
	@printf '%s\n' $(call rtl_files,$(1)) > $(BUILD)/$(1)/synth/files.txt
	@$$(call synth_command,$(1),$(BUILD)/$(1)/synth,$(BUILD)/$(1)/synth/files.txt,$(FLOW_SDC_$(1)),$(MACRO_LIBS_$(1)),$(BLACKBOXES_$(1)),$(BUILD)/$(1)/synth/synth.log)
	@cat $(BUILD)/$(1)/synth/cells.txt

synth-$(1): $(BUILD)/$(1)/synth/$(1).v

# Layout stages, each from the DEF and netlist of the one before
$(BUILD)/$(1)/floorplan/inputs.sha: $(BUILD)/$(1)/synth/$(1).v FORCE
	$$(call digest,$$< $(FLOW_COMMON) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(FLOW_SDC_$(1)) tools/tools.mk,$(MACRO_LIBS_$(1)))

$(BUILD)/$(1)/global/inputs.sha: $(BUILD)/$(1)/floorplan/$(1).def FORCE
	$$(call digest,$$< $(FLOW_COMMON) flow/$(1)/setup.tcl flow/$(1)/place.tcl $(FLOW_SDC_$(1)),)

$(BUILD)/$(1)/detail/inputs.sha: $(BUILD)/$(1)/global/$(1).def FORCE
	$$(call digest,$$< $(FLOW_COMMON) flow/$(1)/setup.tcl flow/$(1)/place.tcl $(FLOW_SDC_$(1)),)

$(BUILD)/$(1)/timing/inputs.sha: $(BUILD)/$(1)/detail/$(1).def FORCE
	$$(call digest,$$< $(FLOW_COMMON) flow/$(1)/setup.tcl $(FLOW_SDC_$(1)),)

$(BUILD)/$(1)/floorplan/$(1).def: $(BUILD)/$(1)/floorplan/inputs.sha
	$$(call stage_recipe,$(1),floorplan,synth)

$(BUILD)/$(1)/global/$(1).def: $(BUILD)/$(1)/global/inputs.sha
	$$(call stage_recipe,$(1),global,floorplan)

$(BUILD)/$(1)/detail/$(1).def: $(BUILD)/$(1)/detail/inputs.sha
	$$(call stage_recipe,$(1),detail,global)

$(BUILD)/$(1)/timing/summary.txt: $(BUILD)/$(1)/timing/inputs.sha
	$$(call stage_recipe,$(1),timing,detail)

check-floorplan-$(1): $(BUILD)/$(1)/detail/$(1).def
	python3 scripts/check_floorplan.py --level $(1) --def $$< --settings flow/$(1)/setup.tcl $$(FLOORPLAN_LEFS_$(1))

floorplan-$(1): $(BUILD)/$(1)/floorplan/$(1).def
global-$(1): $(BUILD)/$(1)/global/$(1).def
place-$(1): $(BUILD)/$(1)/detail/$(1).def
timing-$(1): $(BUILD)/$(1)/timing/summary.txt

.PHONY: synth-$(1) floorplan-$(1) global-$(1) place-$(1) timing-$(1) check-floorplan-$(1)

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

include scripts/checks.mk
include scripts/units.mk
include flow/aspidiske/aspidiske.mk
include flow/handoff/handoff.mk

FLOORPLAN_LEFS_aspidiske := --lef $(BUILD)/tool_port/abstract/tool_port.lef

# ----------------------------------------------------------------------
# Clock tree, routing and finish
# ----------------------------------------------------------------------

GDS_CELLS     := $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
LAYER_MAP     := $(PLATFORM_DIR)/KLayout/asap7.lyt

# The kit's fakeregfile and fakeram macros have no layout. Their cells
# stay empty in the GDS, and sign-off treats them as black boxes.
GDS_EMPTY     := fake.*

# $(1) level
define tree_rules

$(BUILD)/$(1)/clock/inputs.sha: $(BUILD)/$(1)/detail/$(1).def FORCE
	$$(call digest,$$< $(FLOW_COMMON) flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(FLOW_SDC_$(1)) $(PNR_HOOKS),$(MACRO_LIBS_$(1)))

$(BUILD)/$(1)/groute/inputs.sha: $(BUILD)/$(1)/clock/$(1).def FORCE
	$$(call digest,$$< $(FLOW_COMMON) flow/$(1)/setup.tcl flow/$(1)/route.tcl $(FLOW_SDC_$(1)) $(PNR_HOOKS),)

$(BUILD)/$(1)/route/inputs.sha: $(BUILD)/$(1)/groute/$(1).def FORCE
	$$(call digest,$$< $(FLOW_COMMON) flow/$(1)/setup.tcl flow/$(1)/route.tcl $(FLOW_SDC_$(1)) $(PNR_HOOKS),)

$(BUILD)/$(1)/final/inputs.sha: $(BUILD)/$(1)/route/$(1).def FORCE
	$$(call digest,$$< $(FLOW_COMMON) flow/$(1)/setup.tcl flow/$(1)/finish.tcl $(FLOW_SDC_$(1)) $(PNR_HOOKS),)

$(BUILD)/$(1)/clock/$(1).def: $(BUILD)/$(1)/clock/inputs.sha
	$$(call stage_recipe,$(1),clock,detail)

$(BUILD)/$(1)/groute/$(1).def: $(BUILD)/$(1)/groute/inputs.sha
	$$(call stage_recipe,$(1),groute,clock)

$(BUILD)/$(1)/route/$(1).def: $(BUILD)/$(1)/route/inputs.sha
	$$(call stage_recipe,$(1),route,groute)

$(BUILD)/$(1)/final/$(1).def: $(BUILD)/$(1)/final/inputs.sha
	$$(call stage_recipe,$(1),final,route)

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).def scripts/merge_gds.py
	@echo "gds: $(1)"
	@klayout -zz -r scripts/merge_gds.py \
	    -rd design=$$< -rd gds=$$@ -rd layer_map=$(LAYER_MAP) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	    -rd cells="$(GDS_CELLS)" -rd empty='$(GDS_EMPTY)' > $(BUILD)/$(1)/final/gds.log 2>&1 \
	    || { tail -n 20 $(BUILD)/$(1)/final/gds.log; exit 1; }
	@tail -n 3 $(BUILD)/$(1)/final/gds.log

$(BUILD)/$(1)/final/$(1).png: $(BUILD)/$(1)/final/$(1).def scripts/layout_image.tcl
	@echo "picture: $(1)"
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$$< IMAGE_PNG=$$@ IMAGE_RESOLUTION=0.16 \
	    IMAGE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	    openroad -no_splash -threads 1 -exit scripts/layout_image.tcl > $(BUILD)/$(1)/final/picture.log 2>&1 \
	    || { tail -n 20 $(BUILD)/$(1)/final/picture.log; exit 1; }
	@convert $$@ -colors 64 PNG8:$$@

doc/images/$(1)_routed.png: $(BUILD)/$(1)/final/$(1).png
	@mkdir -p $$(dir $$@)
	cp $$< $$@

clock-$(1): $(BUILD)/$(1)/clock/$(1).def
groute-$(1): $(BUILD)/$(1)/groute/$(1).def
route-$(1): $(BUILD)/$(1)/route/$(1).def
final-$(1): $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).gds
picture-$(1): doc/images/$(1)_routed.png

.PHONY: clock-$(1) groute-$(1) route-$(1) final-$(1) picture-$(1)

endef

TECH_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS     := $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
MACROS_tool_port := fakeregfile_64x64

$(eval $(call tree_rules,tool_port))

# ----------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------

# Each case under tests/cases names the check that must reject it.
check-floorplan-cases:
	@mkdir -p $(BUILD)/cases
	@for case in tests/cases/floorplan_*.def; do \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    log=$(BUILD)/cases/$$(basename $$case .def).log; \
	    if python3 scripts/check_floorplan.py --level tool_port --def $$case \
	        --settings flow/tool_port/setup.tcl > $$log 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; \
	    fi; \
	    if ! grep -q "^FAIL $$expect " $$log; then \
	        echo "$$case: did not fail on $$expect"; exit 1; \
	    fi; \
	    echo "$$case: rejected by $$expect as expected"; grep "^FAIL $$expect " $$log; \
	done

# Hold buffers of a level's final layout by the stage that added them,
# the endpoints they serve and the sink groups of their worst hold path,
# with the cells that the global-route stage swapped. A report, read
# for the run records.
hold-split-%:
	@mkdir -p $(BUILD)/reports
	@echo "hold split: $*"
	@SPLIT_LEVEL=$* SPLIT_BUILD=$(BUILD) SPLIT_REPORT=$(BUILD)/reports/hold-split-$*.txt \
	$(call pnr_command,scripts/hold_split.tcl,$(BUILD)/reports/hold-split-$*.log)
	@cat $(BUILD)/reports/hold-split-$*.txt

# Setup endpoints of a level's final layout below SPLIT_SLACK ps at SS,
# by path class, against the constraints of the grade named by SPLIT_GRADE
# (empty for 1.125 GHz, _1200 for 1.2 GHz). A report, read for the run
# records.
SPLIT_GRADE   ?= _1200
SPLIT_SLACK   ?= 0

slack-split-%:
	@mkdir -p $(BUILD)/reports
	@echo "slack split: $*$(SPLIT_GRADE)"
	@SPLIT_LEVEL=$* SPLIT_BUILD=$(BUILD) SPLIT_SDC=constraints/$*$(SPLIT_GRADE).func.sdc SPLIT_SLACK=$(SPLIT_SLACK) \
	SPLIT_REPORT=$(BUILD)/reports/slack-split-$*$(SPLIT_GRADE).txt \
	$(call pnr_command,scripts/slack_split.tcl,$(BUILD)/reports/slack-split-$*$(SPLIT_GRADE).log)
	@cat $(BUILD)/reports/slack-split-$*$(SPLIT_GRADE).txt

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# Each run empties its --out folder, so every level has its own.
early-tool_port: $(BUILD)/tool_port/detail/tool_port.def
	signoff run signoff/tool_port.toml -j $(THREADS) --out $(BUILD)/tool_port/early --early $<

# CI places only the partition, so the top is judged on its netlist there,
# and on its placed DEF by early-aspidiske-placed.
early-aspidiske: $(BUILD)/aspidiske/synth/aspidiske.v
	signoff run signoff/aspidiske.toml -j $(THREADS) --out $(BUILD)/aspidiske/early --early $<

early-aspidiske-placed: $(BUILD)/aspidiske/detail/aspidiske.def
	signoff run signoff/aspidiske.toml -j $(THREADS) --out $(BUILD)/aspidiske/early-placed --early $<

signoff-early: early-tool_port early-aspidiske

.PHONY: early-tool_port early-aspidiske signoff-early check-floorplan-cases

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------
# The placed partition against its RTL. The netlist copy drops the scan
# outputs, which the layout rewires, and scan_en is held at 0.

LEC_DIR       := $(BUILD)/tool_port/lec

$(LEC_DIR)/inputs/reference.v: $(BUILD)/tool_port/synth/tool_port.v
	@mkdir -p $(dir $@)
	@$(call reference_command,tool_port,$@,$(BUILD)/tool_port/synth/files.txt,)

$(LEC_DIR)/inputs/tool_port.v: $(BUILD)/tool_port/detail/tool_port.def
	@mkdir -p $(dir $@)
	@FLOW_LEVEL=tool_port FLOW_STAGE=lec FLOW_PREVIOUS=detail FLOW_BUILD=$(BUILD) \
	$(call pnr_command,flow/common/run.tcl,$(LEC_DIR)/netlist.log)

$(LEC_DIR)/job.yaml: $(LEC_DIR)/inputs/reference.v $(LEC_DIR)/inputs/tool_port.v
	@python3 tools/lec_job.py --level tool_port --folder $(LEC_DIR) \
	    --stages $(BUILD)/tool_port/synth/stages --budget $(LEC_BUDGET_S) \
	    --clock core_clk --clock tool_clk \
	    $(foreach library,$(SLOW_LIBS) $(MACRO_LIBS_tool_port),--lib $(library)) > $@

ci-equivalence: $(LEC_DIR)/job.yaml
	@echo "equivalence: tool_port, placed netlist against RTL"
	@$(call lec_command,$(LEC_DIR)/job.yaml,$(LEC_DIR)/lec.log) \
	    || { tail -n 20 $(LEC_DIR)/lec.log; exit 1; }
	@tail -n 3 $(LEC_DIR)/lec.log

.PHONY: ci-equivalence

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
# The layout checks and the function runs go side by side, and their
# thread counts add up to the 15 cores of the CI machine.

CI_LAYOUT_THREADS         := 1
CI_THREADS_tool_port      := 5
CI_THREADS_aspidiske      := 5
CI_THREADS_tool_port_1200 := 2
CI_THREADS_aspidiske_1200 := 2

# The 1.2 GHz grade runs the same RTL and bench, so mutants and coverage
# run once, at 1.125 GHz.
CI_DESIGNS    := tool_port aspidiske tool_port_1200 aspidiske_1200
CI_FUNCTION   := $(addprefix ci-function-,$(CI_DESIGNS))
CI_CHECKS_tool_port      := lock,design,bench,mutants,coverage
CI_CHECKS_aspidiske      := lock,design,bench,mutants,coverage
CI_CHECKS_tool_port_1200 := lock,design,bench
CI_CHECKS_aspidiske_1200 := lock,design,bench

# Layout checks
ci-flow: check-floorplan-tool_port check-floorplan-cases

ci-layout: ci-flow ci-equivalence signoff-early

# Function checks: the partition is tested where it stands in the
# top-level bench, and mutants and coverage run on each design's RTL.
$(CI_FUNCTION): ci-function-%:
	signoff run signoff/$*.toml -j $(CI_THREADS_$*) --out $(BUILD)/function/$* --only $(CI_CHECKS_$*)

ci-function: $(CI_FUNCTION)

# Make gets one job slot more than there are function runs, so the layout
# steps take turns in the last slot on CI_LAYOUT_THREADS. With -k every
# part runs to its end, and the target still fails if any part failed.
ci:
	@$(MAKE) --no-print-directory -k -j $(words $(CI_FUNCTION) ci-layout) --output-sync=target \
	    THREADS=$(CI_LAYOUT_THREADS) $(CI_FUNCTION) ci-layout

.PHONY: ci ci-flow ci-layout ci-function $(CI_FUNCTION)

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------
# Both levels from the checkout to GDS, then one whole run a level at
# each grade, the partition's first because each top's levels check reads
# the verdict of the partition's run at its grade. The project's own
# checks follow. Every step runs even when an earlier one fails, and the
# target fails at the end if any did. After a change that moves the
# figures, SIGNOFF_FLAGS=--record writes them to runs/signoff.csv in place
# of comparing them.

SIGNOFF_FLAGS ?=

SIGNOFF_LOGS  := $(BUILD)/signoff-logs
GRADE_THREADS  = $(shell echo $$(( ($(THREADS) + 1) / 2 )))

# Both grades of one level side by side, each on half the threads.
# $(1) level
define signoff_grades
mkdir -p $(SIGNOFF_LOGS); \
signoff run signoff/$(1).toml -j $(GRADE_THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$(1).log 2>&1 & first=$$!; \
signoff run signoff/$(1)_1200.toml -j $(GRADE_THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$(1)_1200.log 2>&1 & second=$$!; \
wait $$first || status=1; wait $$second || status=1; \
tail -n 3 $(SIGNOFF_LOGS)/$(1).log $(SIGNOFF_LOGS)/$(1)_1200.log
endef

signoff: final-tool_port final-aspidiske
	@status=0; \
	$(call signoff_grades,tool_port); \
	$(call signoff_grades,aspidiske); \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

.PHONY: signoff

clean-%:
	rm -rf $(BUILD)/$*
