# Command lines of the synthesis, layout, simulation and equivalence tools.
# The Makefile reaches them only through the variables below.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Runs repeat exactly only at a fixed thread count
TOOL_THREADS ?= 4
SYNTH_EFFORT ?= medium

# Part of every stage's content stamp, so that a new tool redoes the stage
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1; $(LAYPNR) --version 2>&1)

# Synthesis of one level:
# $(call run_synthesis,TOP,OUT,RTL,SDC,MACRO_LIBS,MACRO_LEFS,BLACKBOXES,KEEP)
# writes OUT.v, OUT.log and the reports OUT.results.txt, OUT.cells.txt and
# OUT.paths.txt.
run_synthesis = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) \
	SYNTH_MACRO_LIBS="$(5)" SYNTH_MACRO_LEFS="$(6)" SYNTH_BLACKBOXES="$(7)" SYNTH_KEEP="$(8)" \
	SYNTH_THREADS=$(TOOL_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(GATESYN) tools/synth.tcl > $(2).log 2>&1

# One layout stage: $(call run_layout,SCRIPT,LOG). The stage's own
# variables come through the environment.
# LAYOUT_TREE_OPTIONS are laypnr's own bounds on the clock tree, which
# OpenROAD's clock_tree_synthesis lacks: skew to 20 ps and slew to 40 ps at
# the clock pins, which kept both levels' trees inside the clock-tree
# check's 37 ps of skew and 74 ps of slew at the slow corner, where bounds
# of 30 and 60 ps did not. A level can have its own in
# LAYOUT_TREE_OPTIONS_LEVEL.
LAYOUT_TREE_OPTIONS ?= -max_skew 20 -max_slew 40
run_layout = LAYOUT_TREE_OPTIONS="$(LAYOUT_TREE_OPTIONS)" \
	$(LAYPNR) -no_init -no_splash -threads $(TOOL_THREADS) -exit $(1) > $(2) 2>&1

# Simulation, four states from unknown: $(call run_simulation,FILELIST,TOP,SEED)
SIMULATION_THREADS ?= $(TOOL_THREADS)
run_simulation = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS)

# The same with every register and memory starting at 0, as in a two-state
# simulator: $(call run_simulation_zero,FILELIST,TOP,SEED)
run_simulation_zero = $(call run_simulation,$(1),$(2),$(3)) --x-initial 0

# The same from a random start state of the listed modules:
# $(call run_simulation_random,FILELIST,TOP,SEED,MODULES)
run_simulation_random = $(call run_simulation,$(1),$(2),$(3)) --two-state=random:$(3) $(addprefix --two-state-module ,$(4))

# Top-level testbench lines of tests/tb/runs.txt from a zero start:
# $(run_bench) [TEST...]
run_bench = tools/bench_sim.sh

# The same from a random two-state start of karshi_fru, drawn from each
# line's +seed: $(run_bench_random) [TEST...]
run_bench_random = tools/bench_sim.sh --random-start

# One top-level testbench line from a zero start on a file list of its own,
# for a bad input that stands in for a file of the RTL:
# $(call run_bench_files,FILELIST,PLUSARGS)
run_bench_files = $(POPPY) sim --timescale 1ns/1ps -f $(1) --top karshi_fru_tb --seed 1 --x-initial 0 \
	--threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) $(2) +period_ns=0.7407

# The shell scripts take the simulator and its thread count from here
export POPPY SIMULATION_THREADS

# Four-state simulation without timing, for netlists with the kit's cell
# models and for short RTL checks:
# $(call run_four_state_simulation,FILELIST,TOP,SEED,PLUSARGS,LOG)
run_four_state_simulation = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps -nospecify \
	--threads $(SIMULATION_THREADS) $(4) > $(5) 2>&1

# Equivalence of a netlist with the RTL: $(call run_equivalence,JOB)
run_equivalence = $(EQCHECK) --config $(1)

# Equivalence of a level's netlist with its RTL, scan held off, proved in
# FOLDER with the synthesis stages as hints:
# $(call run_level_equivalence,TOP,NETLIST,RTL,FOLDER,STAGES,CLOCKS,MACRO_LIBS,BOXES)
# BOXES are the blocks whose scan inputs the RTL ties to 0.
EQUIVALENCE_WALL ?= 900
run_level_equivalence = GATESYN="$(GATESYN)" EQCHECK="$(EQCHECK)" python3 tools/equivalence.py \
	--top $(1) --netlist $(2) --folder $(4) $(if $(5),--hints $(5)) --platform $(PLATFORM_DIR) \
	$(addprefix --clock ,$(6)) $(addprefix --macro-lib ,$(7)) $(addprefix --box ,$(8)) \
	--wall $(EQUIVALENCE_WALL) --threads $(TOOL_THREADS) $(3)
