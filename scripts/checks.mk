# ----------------------------------------------------------------------
# checks.mk  Project checks beside sign-off, and their bad cases
# ----------------------------------------------------------------------

CHECK_THREADS ?= 2
CHECK_DIR     := $(BUILD)/checks
CHECK_STAGES  := final route clock cts detail

# A design is a level or a change built on one, whose build folder and
# design description take the design's name and whose files take the
# level's.
CHECK_DESIGNS := $(LEVELS)
check_level    = $(or $(CHECK_LEVEL_$(1)),$(1))

# Latest netlist or database of a design, empty when none exists yet
# $(1) design, $(2) suffix
latest_stage_file = $(firstword $(wildcard $(foreach stage,$(CHECK_STAGES),$(BUILD)/$(1)/$(stage)/$(call check_level,$(1)).$(2))))

CELL_MODEL_LIBS = $(foreach library,$(SLOW_LIBS),--lib $(library))
PARTITION_NETLISTS_tool_port :=
PARTITION_NETLISTS_aspidiske = --block tool_port=$(call latest_stage_file,tool_port,v)

# Prints the result lines of a layout session and keeps its status.
# $(1) script, $(2) log, $(3) settings
define check_session
status=0; \
( $(3) $(call pnr_command,$(1),$(2)) ) > $(2).tail || status=1; \
grep -E '^(PASS|FAIL) |^(database|netlist) ' $(2) || cat $(2).tail; \
exit $$status
endef

# ----------------------------------------------------------------------
# Checks of one design
# ----------------------------------------------------------------------

# $(1) design, $(2) level
define check_rules

check-scan-$(1): $(CHECK_SOURCES_$(1))
	@mkdir -p $(CHECK_DIR)
	@echo "scan shift: $(1)"
	@python3 scripts/scan_shift.py --level $(2) --design $(1) --build $(BUILD) --work $(CHECK_DIR)/scan-$(1) \
	    --threads $(CHECK_THREADS) $$(CELL_MODEL_LIBS) $$(PARTITION_NETLISTS_$(1)) $$(SCAN_REFERENCE_$(1))

check-xprop-$(1): $(CHECK_SOURCES_$(1))
	@mkdir -p $(CHECK_DIR)
	@echo "reset X check: $(1) RTL"
	@python3 scripts/xprop.py --level $(2) --design $(1) --source rtl --work $(CHECK_DIR)/xprop-$(1)-rtl

check-xprop-netlist-$(1): $(CHECK_SOURCES_$(1))
	@mkdir -p $(CHECK_DIR)
	@echo "reset X check: $(1) netlist"
	@python3 scripts/xprop.py --level $(2) --design $(1) --source netlist --build $(BUILD) --work $(CHECK_DIR)/xprop-$(1)-netlist \
	    $$(CELL_MODEL_LIBS) $$(PARTITION_NETLISTS_$(1))

# The layout database first, then one flat session a mode for the hold
# buffers at each corner and, at the top, the port registers.
check-targets-$(1):
	@mkdir -p $(CHECK_DIR)
	@echo "targets: $(1)"
	@status=0; \
	( $$(call check_session,scripts/check_targets.tcl,$(CHECK_DIR)/targets-$(1).log,CHECK_LEVEL=$(2) CHECK_DESIGN=$(1) CHECK_BUILD=$(BUILD)) ) || status=1; \
	grep -E '^NOTE ' $(CHECK_DIR)/targets-$(1).log || true; \
	for mode in func shift; do \
	    echo "targets: $(1), $$$$mode"; \
	    ( $$(call check_session,scripts/check_targets.tcl,$(CHECK_DIR)/targets-$(1)-$$$$mode.log,CHECK_LEVEL=$(2) CHECK_DESIGN=$(1) CHECK_MODE=$$$$mode CHECK_BUILD=$(BUILD)) ) || status=1; \
	done; exit $$$$status

.PHONY: check-scan-$(1) check-xprop-$(1) check-xprop-netlist-$(1) check-targets-$(1)

endef

$(foreach design,$(CHECK_DESIGNS),$(eval $(call check_rules,$(design),$(call check_level,$(design)))))

# ----------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------
# check-flat reads the routed top with every partition copy. The
# partition alone runs the same script, with FLAT_NETLIST_tool_port and
# FLAT_SPEF_tool_port in the environment to point it elsewhere.

# $(1) design, $(2) level
define flat_recipe
@mkdir -p $(CHECK_DIR)
@status=0; for mode in func shift; do \
    echo "flat timing: $(1), $$mode"; \
    ( $(call check_session,scripts/flat_timing.tcl,$(CHECK_DIR)/flat-$(1)-$$mode.log,FLAT_LEVEL=$(2) FLAT_DESIGN=$(1) FLAT_MODE=$$mode FLAT_BUILD=$(BUILD)) ) || status=1; \
done; exit $$status
endef

check-flat:
	$(call flat_recipe,aspidiske,aspidiske)

check-flat-tool_port:
	$(call flat_recipe,tool_port,tool_port)

# The 1.2 GHz grade differs in functional mode only: scan shift runs at
# 100 MHz at both grades, so the runs above cover its shift mode.
# $(1) design, $(2) level
define flat_grade_recipe
@mkdir -p $(CHECK_DIR)
@echo "flat timing: $(1), func at 1.2 GHz"
@$(call check_session,scripts/flat_timing.tcl,$(CHECK_DIR)/flat-$(1)-func_1200.log,FLAT_LEVEL=$(2) FLAT_DESIGN=$(1) FLAT_MODE=func FLAT_GRADE=_1200 FLAT_BUILD=$(BUILD))
endef

check-flat-1200:
	$(call flat_grade_recipe,aspidiske,aspidiske)

check-flat-tool_port-1200:
	$(call flat_grade_recipe,tool_port,tool_port)

.PHONY: check-flat check-flat-tool_port check-flat-1200 check-flat-tool_port-1200

# ----------------------------------------------------------------------
# Every check whose inputs exist
# ----------------------------------------------------------------------

OWN_CHECKS := $(foreach design,$(CHECK_DESIGNS),check-xprop-$(design))
OWN_CHECKS += $(foreach design,$(CHECK_DESIGNS),$(if $(call latest_stage_file,$(design),v),check-scan-$(design) check-xprop-netlist-$(design)))
OWN_CHECKS += $(foreach design,$(CHECK_DESIGNS),$(if $(call latest_stage_file,$(design),odb),check-targets-$(design)))
OWN_CHECKS += $(if $(wildcard $(BUILD)/aspidiske/final/aspidiske.spef),check-flat check-flat-1200)
OWN_CHECKS += $(if $(wildcard $(BUILD)/tool_port/final/tool_port.spef),check-flat-tool_port check-flat-tool_port-1200)

# Runs them all and fails at the end if any failed.
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	echo "own checks run: $(OWN_CHECKS)"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

.PHONY: own-checks

# ----------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------
# Each case under tests/cases names the item that must fail on it.

# $(1) case file, $(2) log
define expect_failure
expect=$$(sed -n 's/^.*expect: //p' $(1)); \
if ! grep -Eq "^FAIL +([^ ]*/)?$$expect " $(2); then \
    echo "$(1): did not fail on $$expect"; tail -n 20 $(2); exit 1; \
fi; \
echo "$(1): rejected on $$expect as expected"; grep -m 1 -E "^FAIL +([^ ]*/)?$$expect " $(2)
endef

# A scan case may give further options, such as a reference netlist.
check-scan-cases:
	@mkdir -p $(CHECK_DIR)/cases
	@for case in tests/cases/scan_*.v; do \
	    name=$$(basename $$case .v); log=$(CHECK_DIR)/cases/$$name.log; \
	    options=$$(sed -n 's,^// options: ,,p' $$case); \
	    if python3 scripts/scan_shift.py --level tool_port --netlist $$case $$options \
	        --work $(CHECK_DIR)/cases/$$name --threads $(CHECK_THREADS) $(CELL_MODEL_LIBS) > $$log 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; \
	    fi; \
	    $(call expect_failure,$$case,$$log); \
	done

check-xprop-cases:
	@mkdir -p $(CHECK_DIR)/cases
	@for case in tests/cases/xprop_*.sv; do \
	    name=$$(basename $$case .sv); log=$(CHECK_DIR)/cases/$$name.log; \
	    if python3 scripts/xprop.py --level tool_port --source rtl --rtl rtl/aspidiske_pkg.sv --rtl $$case \
	        --work $(CHECK_DIR)/cases/$$name > $$log 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; \
	    fi; \
	    $(call expect_failure,$$case,$$log); \
	done

# Each corruption script writes a spoiled copy of a database, netlist
# or SPEF, which the check then reads in place of the stage's own. A
# case names its level (default tool_port), a design built on it and,
# for a flat session, its mode.
check-targets-cases:
	@mkdir -p $(CHECK_DIR)/cases
	@for case in tests/cases/targets_*.tcl; do \
	    name=$$(basename $$case .tcl); folder=$(CHECK_DIR)/cases/$$name; log=$$folder.log; \
	    level=$$(sed -n 's/^# level: //p' $$case); level=$${level:-tool_port}; \
	    design=$$(sed -n 's/^# design: //p' $$case); \
	    mode=$$(sed -n 's/^# mode: //p' $$case); \
	    CHECK_BUILD=$(BUILD) CHECK_FOLDER=$$folder CHECK_DESIGN=$$design \
	    $(call pnr_command,$$case,$$folder.make.log); \
	    if ( CHECK_LEVEL=$$level CHECK_DESIGN=$$design CHECK_BUILD=$(BUILD) CHECK_FOLDER=$$folder CHECK_MODE=$$mode \
	        $(call pnr_command,scripts/check_targets.tcl,$$log) ) > /dev/null; then \
	        echo "$$case: passed, but must fail"; exit 1; \
	    fi; \
	    $(call expect_failure,$$case,$$log); \
	done

check-flat-cases:
	@mkdir -p $(CHECK_DIR)/cases
	@for case in tests/cases/flat_*.spef; do \
	    name=$$(basename $$case .spef); log=$(CHECK_DIR)/cases/$$name.log; \
	    if ( FLAT_LEVEL=tool_port FLAT_MODE=func FLAT_BUILD=$(BUILD) \
	        FLAT_NETLIST_tool_port=$(call latest_stage_file,tool_port,v) FLAT_SPEF_tool_port=$$case \
	        $(call pnr_command,scripts/flat_timing.tcl,$$log) ) > /dev/null; then \
	        echo "$$case: passed, but must fail"; exit 1; \
	    fi; \
	    $(call expect_failure,$$case,$$log); \
	done

# ----------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------
# Worst enable slack of each clock gate group at SS and FF in both
# modes, on a stage's database with placement parasitics (GATE_STAGE,
# the clock tree stage by default).

GATE_STAGE ?= clock

gate-enables-%:
	@mkdir -p $(CHECK_DIR)
	@status=0; for mode in func shift; do \
	    log=$(CHECK_DIR)/gate-enables-$*-$(GATE_STAGE)-$$mode.log; \
	    echo "gate enables: $*, $(GATE_STAGE), $$mode"; \
	    ( GATE_LEVEL=$* GATE_STAGE=$(GATE_STAGE) GATE_MODE=$$mode GATE_BUILD=$(BUILD) \
	        $(call pnr_command,scripts/gate_enables.tcl,$$log) ) > /dev/null || status=1; \
	    sed -n '/^group /,/^checks failed/p' $$log; \
	done; exit $$status

# A case gives a level and constraints under which some enable goes
# untimed in the functional mode, which the script must report.
check-gate-enables-cases:
	@mkdir -p $(CHECK_DIR)/cases
	@for case in tests/cases/gate_enables_*.sdc; do \
	    name=$$(basename $$case .sdc); log=$(CHECK_DIR)/cases/$$name.log; \
	    level=$$(sed -n 's/^# level: //p' $$case); \
	    if ( GATE_LEVEL=$$level GATE_STAGE=$(GATE_STAGE) GATE_MODE=func GATE_SDC=$$case GATE_BUILD=$(BUILD) \
	        $(call pnr_command,scripts/gate_enables.tcl,$$log) ) > /dev/null; then \
	        echo "$$case: passed, but must fail"; exit 1; \
	    fi; \
	    if ! grep -Eq "^FAIL +enable/" $$log; then echo "$$case: did not fail on enable/"; tail -n 20 $$log; exit 1; fi; \
	    echo "$$case: rejected on enable/ as expected"; grep -m 1 -E "^FAIL +enable/" $$log; \
	done

.PHONY: check-gate-enables-cases

# ----------------------------------------------------------------------
# Skew schedule document
# ----------------------------------------------------------------------
# Rewrites doc/skew_schedule.rst from the final databases of both
# levels, with the figures of the functional flat session.

skew-schedule-doc:
	@mkdir -p $(CHECK_DIR)
	@echo "skew schedule document from $(BUILD)/aspidiske/final"
	@$(call check_session,scripts/check_targets.tcl,$(CHECK_DIR)/schedule-doc.log,CHECK_LEVEL=aspidiske CHECK_MODE=func CHECK_BUILD=$(BUILD) CHECK_SCHEDULE_DOC=doc/skew_schedule.rst)

.PHONY: skew-schedule-doc

check-own-cases: check-scan-cases check-xprop-cases check-targets-cases check-flat-cases check-gate-enables-cases

.PHONY: check-scan-cases check-xprop-cases check-targets-cases check-flat-cases check-own-cases

# The layout sessions of these checks share the machine, so they take
# fewer threads than a stage run.
$(foreach design,$(CHECK_DESIGNS),check-targets-$(design)) check-flat check-flat-tool_port \
check-targets-cases check-flat-cases skew-schedule-doc gate-enables-% check-gate-enables-cases: THREADS := $(CHECK_THREADS)
