# Unit testbench of the tile, in the simulator and in Verilator

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/tile/unit
SEED ?= 1

include $(ROOT)/tools/tools.mk

.PHONY: all sim random-start verilator

all: sim random-start verilator

sim:
	$(call run_simulation,files.f,fru_tile_tb,$(SEED)) +seed=$(SEED)

# Every flop of the tile starts from a random value before the first reset.
random-start:
	$(call run_simulation_random,files.f,fru_tile_tb,$(SEED),fru_tile) +seed=$(SEED)

# The kit's cell models set a time unit and hold specify blocks, at which
# Verilator would otherwise stop. The clock's half period is read from
# +period_ns at run time, which Verilator can't prove nonzero.
verilator:
	mkdir -p $(BUILD)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-SPECIFYIGN -Wno-ZERODLY -j 2 \
	  --top-module fru_tile_tb -Mdir $(BUILD)/verilator -F files.f
	$(BUILD)/verilator/Vfru_tile_tb +seed=$(SEED)
