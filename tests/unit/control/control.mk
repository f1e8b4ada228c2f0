# Unit tests of the registers, the settings handshake and the resets.
# Run from the repository root: make -f tests/unit/control/control.mk

ifeq ($(value run_simulation),)
include tools/tools.mk
endif

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
VERILATOR ?= verilator

CONTROL_DIR := tests/unit/control
CONTROL_OUT := build/control
CONTROL_RTL := rtl/fru_pkg.sv rtl/common/fru_sync.sv rtl/common/fru_reset_sync.sv \
	rtl/common/fru_clock_gate.sv rtl/top/fru_apb_reg.sv rtl/top/fru_apb_regs.sv rtl/top/fru_core_settings.sv \
	rtl/top/fru_metal_revision.sv
CONTROL_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CONTROL_TIE_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
CONTROL_TESTS := registers commit errors reset_core reset_apb reset_both stale frame_reset
CONTROL_RANDOM_MODULES := fru_core_settings fru_apb_regs fru_reset_sync
CONTROL_SEEDS ?= 1 2

# One run: $(call control_run,NAME,COMMAND,TEST). A run passes when the
# simulator exits 0 and the bench prints its PASS line.
control_run = if $(2) > $(CONTROL_OUT)/$(1).log 2>&1 && grep -q "^PASS $(3)$$" $(CONTROL_OUT)/$(1).log; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $(CONTROL_OUT)/$(1).log"; fi

.PHONY: control-unit control-lint

$(CONTROL_OUT)/files.f: $(CONTROL_RTL) $(CONTROL_DIR)/control_tb.sv
	mkdir -p $(CONTROL_OUT)
	printf '%s\n' $(abspath $^) "-v $(CONTROL_CELLS)" "-v $(CONTROL_TIE_CELLS)" > $@

# Every test in four states and from random start states. The reset sweeps
# run once more with a 5 ns core clock, where the core clock sets the
# minimum reset length.
control-unit: $(CONTROL_OUT)/files.f
	@passed=0; failed=0; \
	for seed in $(CONTROL_SEEDS); do \
	  for test in $(CONTROL_TESTS); do \
	    $(call control_run,four_$${test}_$$seed,$(call run_simulation,$<,control_tb,$$seed) +test=$$test +seed=$$seed,$$test); \
	    $(call control_run,random_$${test}_$$seed,$(call run_simulation_random,$<,control_tb,$$seed,$(CONTROL_RANDOM_MODULES)) +test=$$test +seed=$$seed,$$test); \
	  done; \
	  for test in reset_core reset_apb reset_both frame_reset; do \
	    $(call control_run,slow_$${test}_$$seed,$(call run_simulation,$<,control_tb,$$seed) +test=$$test +seed=$$seed +clk_half=2500,$$test); \
	  done; \
	done; \
	echo "control: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The whole design elaborates, with the kit's cell models and the SRAM
# models. Packages go first, wherever they lie. Verilator runs this lint,
# because the simulator's own lints miss the unused and multiply driven
# signals that it reports (tools/README.rst).
CONTROL_PACKAGES := rtl/fru_pkg.sv $(wildcard rtl/*/*_pkg.sv)
CONTROL_ALL_RTL := $(CONTROL_PACKAGES) $(filter-out $(CONTROL_PACKAGES), \
	$(sort $(wildcard rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv)))

control-lint:
	mkdir -p $(CONTROL_OUT)
	$(VERILATOR) --lint-only -Wall -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	  $(CONTROL_ALL_RTL) sim/macros/*.sv \
	  -v $(CONTROL_CELLS) -v $(CONTROL_TIE_CELLS) --top-module karshi_fru > $(CONTROL_OUT)/lint.log 2>&1
	@grep "^%Warning" $(CONTROL_OUT)/lint.log | grep -v -e "$(CONTROL_CELLS)" -e "$(CONTROL_TIE_CELLS)" || true
