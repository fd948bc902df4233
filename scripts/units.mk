# ----------------------------------------------------------------------
# units.mk  Unit benches under tb/unit in Verilator
# ----------------------------------------------------------------------

UNIT_DIR      := $(BUILD)/units
UNIT_THREADS  ?= 2
UNIT_SEED     ?= 1
UNIT_BENCHES  := asp_llm_tb asp_ingress_tb asp_apb_tb tp_control_tb tool_port_tb \
                 asp_macro_clock_tb

# Lint warnings are kept in build.log but do not stop the build, because
# the linked-list bench has four width warnings in its own code.
VERILATOR_UNIT_FLAGS := --binary --timing --assert -Wno-fatal

# ----------------------------------------------------------------------
# File lists
# ----------------------------------------------------------------------

UNIT_COMMON   := rtl/aspidiske_pkg.sv models/ICGx1_ASAP7_75t_R.sv rtl/lib/clock_gate.sv

UNIT_FILES_asp_llm_tb      := $(UNIT_COMMON) \
                              models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv \
                              rtl/lib/link_ram.sv rtl/lib/free_ram.sv \
                              rtl/top/asp_link_store.sv rtl/top/asp_free_lists.sv rtl/top/asp_llm.sv

UNIT_FILES_asp_ingress_tb  := $(UNIT_COMMON) rtl/lib/reset_sync.sv rtl/lib/reset_data.sv \
                              rtl/top/asp_flow_table.sv rtl/top/asp_ingress.sv

UNIT_FILES_asp_apb_tb      := $(UNIT_COMMON) rtl/lib/reset_sync.sv rtl/lib/reset_data.sv rtl/lib/sync_bits.sv \
                              rtl/top/asp_apb_bridge.sv rtl/top/asp_regs.sv

UNIT_FILES_tp_control_tb   := $(UNIT_COMMON) \
                              rtl/port/tp_shaper.sv rtl/port/tp_sched.sv rtl/port/tp_counters.sv \
                              rtl/port/tp_regs.sv rtl/port/tp_control.sv

UNIT_FILES_tool_port_tb    := $(UNIT_COMMON) rtl/lib/reset_sync.sv rtl/lib/reset_data.sv rtl/lib/sync_bits.sv \
                              models/fakeregfile_64x64.sv rtl/lib/fifo_ram.sv \
                              rtl/port/tp_shaper.sv rtl/port/tp_sched.sv rtl/port/tp_counters.sv \
                              rtl/port/tp_regs.sv rtl/port/tp_control.sv rtl/port/tp_inbuf.sv \
                              rtl/port/tp_gearbox.sv rtl/port/tp_fifo.sv rtl/port/tp_axis.sv \
                              rtl/port/tool_port.sv

UNIT_FILES_asp_macro_clock_tb := $(UNIT_COMMON) \
                              models/fakeram7_256x256.sv models/fakeregfile_128x64.sv \
                              rtl/lib/bank_ram.sv rtl/lib/link_ram.sv \
                              rtl/top/asp_cell_buffer.sv rtl/top/asp_link_store.sv

# The APB bench writes its delays in nanoseconds, the others in picoseconds
UNIT_TIMESCALE_asp_llm_tb     := 1ps/1ps
UNIT_TIMESCALE_asp_ingress_tb := 1ps/1ps
UNIT_TIMESCALE_asp_apb_tb     := 1ns/1ps
UNIT_TIMESCALE_tp_control_tb  := 1ps/1ps
UNIT_TIMESCALE_tool_port_tb   := 1ps/1ps
UNIT_TIMESCALE_asp_macro_clock_tb := 1ps/1ps

# ----------------------------------------------------------------------
# Build and run of one bench
# ----------------------------------------------------------------------

# $(1) bench
define unit_rules

$(UNIT_DIR)/$(1)/V$(1): $(UNIT_FILES_$(1)) tb/unit/$(1).sv scripts/units.mk
	@mkdir -p $(UNIT_DIR)/$(1)
	@echo "unit bench build: $(1)"
	@verilator $(VERILATOR_UNIT_FLAGS) --timescale $(UNIT_TIMESCALE_$(1)) -j $(UNIT_THREADS) \
	    --top-module $(1) --Mdir $(UNIT_DIR)/$(1)/obj -o ../V$(1) \
	    $(UNIT_FILES_$(1)) tb/unit/$(1).sv > $(UNIT_DIR)/$(1)/build.log 2>&1 \
	    || { tail -n 30 $(UNIT_DIR)/$(1)/build.log; exit 1; }

# A bench passes on its own BENCH PASS line and a zero exit, because an
# assertion stops the run without a verdict.
unit-bench-$(1): $(UNIT_DIR)/$(1)/V$(1)
	@echo "unit bench run: $(1), seed $(UNIT_SEED)"
	@start=$$$$(date +%s%N); status=0; \
	( cd $(UNIT_DIR)/$(1) && ./V$(1) +verilator+seed+$(UNIT_SEED) > sim.log 2>&1 ) || status=$$$$?; \
	ms=$$$$(( ($$$$(date +%s%N) - start) / 1000000 )); \
	printf '%s: exit %d after %d.%03d s\n' $(1) $$$$status $$$$((ms / 1000)) $$$$((ms % 1000)); \
	if [ $$$$status -ne 0 ] || ! grep -q '^BENCH PASS' $(UNIT_DIR)/$(1)/sim.log; then \
	    tail -n 20 $(UNIT_DIR)/$(1)/sim.log; exit 1; \
	fi; \
	grep '^BENCH PASS' $(UNIT_DIR)/$(1)/sim.log

.PHONY: unit-bench-$(1)

endef

$(foreach bench,$(UNIT_BENCHES),$(eval $(call unit_rules,$(bench))))

# ----------------------------------------------------------------------
# Every unit bench
# ----------------------------------------------------------------------

# Runs them all and fails at the end if any failed.
unit-benches:
	@failed=""; for bench in $(UNIT_BENCHES); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-bench-$$bench || failed="$$failed $$bench"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit benches failed:$$failed"; exit 1; fi; \
	echo "unit benches passed: $(UNIT_BENCHES)"

.PHONY: unit-benches
