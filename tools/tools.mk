# ----------------------------------------------------------------------
# tools.mk  Tool commands and options for the make flow
# ----------------------------------------------------------------------
# The project Makefile calls only the variables below. A change of tools
# is a change of this file, synth.tcl and the hooks beside them.

# ----------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------

SYNTH_TOOL    := gatesyn
PNR_TOOL      := laypnr
SIM_TOOL      := poppy
LEC_TOOL      := eqcheck

# Outputs carry no version stamp, so equal inputs give equal files and
# the content hashes of later stages stay put.
export EDA_NO_STAMP := 1

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_DONT_USE_CELLS := DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF*

# $(1) level, $(2) output folder, $(3) RTL file list, $(4) SDC files,
# $(5) macro Liberty, $(6) black boxes, $(7) log
define synth_command
SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_FILELIST='$(3)' SYNTH_SDC='$(4)' \
SYNTH_SDC_DIR='$(SIGNOFF_HOME)' SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_MACRO_LIBS='$(5)' \
SYNTH_BLACKBOXES='$(6)' SYNTH_INCLUDES='' SYNTH_THREADS='$(THREADS)' \
SYNTH_DONT_USE='$(SYNTH_DONT_USE_CELLS)' \
$(SYNTH_TOOL) --run-record $(2)/run.json $(SYNTH_SCRIPT) > $(7) 2>&1 \
|| { tail -n 30 $(7); exit 1; }
endef

# Reference netlist for the equivalence check. Scan outputs are taken
# off because the layout rewires them.
# $(1) level, $(2) output file, $(3) RTL file list, $(4) black boxes
define reference_command
$(SYNTH_TOOL) ref --top $(1) $(foreach box,$(4),--blackbox $(box)) \
$(foreach library,$(SLOW_LIBS) $(MACRO_LIBS_$(1)),--lib $(library)) \
--remove-port scan_out --findings $(2).findings -o $(2) -f $(3)
endef

# ----------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------

# Steps and options that only this tool has, called by name from the
# layout scripts.
PNR_HOOKS     := tools/layout_hooks.tcl

# $(1) stage script, $(2) log; FLOW_* settings come from the caller.
define pnr_command
FLOW_HOOKS='$(PNR_HOOKS)' \
$(PNR_TOOL) -no_splash -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
|| { tail -n 30 $(2); exit 1; }
endef

# Messages that mean a constraint named nothing. CI treats them as errors.
SDC_UNMATCHED := SDC-002|STA-0363|STA-0366|STA-0367|STA-0471
PNR_ERRORS    := ^\[ERROR

# $(1) log
define log_check
! grep -E '$(SDC_UNMATCHED)|$(PNR_ERRORS)' $(1)
endef

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

LEC_BUDGET_S  := 900

# $(1) job file, $(2) log; run in the real job folder, not through the
# build link. Only exit 0 is a proof.
define lec_command
cd $$(realpath $(dir $(1))) && $(LEC_TOOL) --config $(notdir $(1)) > $(notdir $(2)) 2>&1
endef
