# karshi-fru build: synthesis and layout of fru_tile and karshi_fru

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
OPENROAD ?= openroad
KLAYOUT ?= klayout
BUILD := build
TILE := $(BUILD)/fru_tile
TOP := $(BUILD)/karshi_fru

TILE_RTL := rtl/fru_pkg.sv rtl/common/fru_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
TOP_RTL := rtl/fru_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv))
SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
FLOW_COMMON := flow/load.tcl

# The top is built on the routed tile's abstract. ABSTRACT_FROM=place
# lets it start from the placed tile instead, with clock latencies that
# the routed tile will not keep.
ABSTRACT_FROM ?= final

.PHONY: all tile top FORCE
all: tile top

FORCE:

# Settings of the layout tool's own for a level, which its floorplan reads
# and its database keeps for the later stages
LAYOUT_SETTINGS_karshi_fru := tools/layout_karshi_fru.tcl

# Layout stage: $(call stage,LEVEL,STAGE,SCRIPT,INPUT,MORE_INPUTS)
define stage
$(BUILD)/$(1)/$(2).stamp: $(BUILD)/$(1)/$(4) FORCE
	@STAMP_TEXT="$(TOOL_VERSIONS)" scripts/stamp.sh $$@ $(BUILD)/$(1)/$(4) $(3) $(FLOW_COMMON) flow/$(1).tcl constraints/$(1).sdc $(5)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	LEVEL=$(1) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS_$(1)) INPUT=$(BUILD)/$(1)/$(4) OUTPUT=$(BUILD)/$(1)/$(2) $$(call run_layout,$(3),$(BUILD)/$(1)/$(2).log)
endef

# Tile: synthesis
$(TILE)/synth.stamp: FORCE
	@STAMP_TEXT="$(TOOL_VERSIONS)" scripts/stamp.sh $@ $(TILE_RTL) constraints/fru_tile.sdc tools/synth.tcl tools/tools.mk

$(TILE)/synth.v: $(TILE)/synth.stamp
	$(call run_synthesis,fru_tile,$(TILE)/synth,$(TILE_RTL),constraints/fru_tile.sdc,,,,fru_regfile)

# Tile: layout through detailed placement
$(eval $(call stage,fru_tile,floorplan,flow/floorplan_tile.tcl,synth.v,))
$(eval $(call stage,fru_tile,scan,flow/scan_swap.tcl,floorplan.odb,))
$(eval $(call stage,fru_tile,pdn,flow/pdn_tile.tcl,scan.odb,))
$(eval $(call stage,fru_tile,spares,flow/spares.tcl,pdn.odb,flow/spare_groups.tcl))
$(eval $(call stage,fru_tile,gplace,flow/gplace.tcl,spares.odb,flow/scan_stitch.tcl flow/spare_groups.tcl))
$(eval $(call stage,fru_tile,repair,flow/repair.tcl,gplace.odb,))
$(eval $(call stage,fru_tile,place,flow/place.tcl,repair.odb,))

# Tile: clock tree, routing, the timing ECO and the final database
$(eval $(call stage,fru_tile,cts,flow/cts_tile.tcl,place.odb,tools/tools.mk))
$(eval $(call stage,fru_tile,groute,flow/groute.tcl,cts.odb,))
$(eval $(call stage,fru_tile,route,flow/route.tcl,groute.odb,))
$(eval $(call stage,fru_tile,eco,flow/eco.tcl,route.odb,))
$(eval $(call stage,fru_tile,final,flow/final.tcl,eco.odb,))
$(TILE)/final.v: $(TILE)/final.odb

# Tile: abstract for the top, a LEF and one Liberty view a corner, each
# corner in a session of its own
$(TILE)/abstract.stamp: $(TILE)/$(ABSTRACT_FROM).odb FORCE
	@STAMP_TEXT="$(TOOL_VERSIONS)" scripts/stamp.sh $@ $(TILE)/$(ABSTRACT_FROM).odb flow/abstract.tcl $(FLOW_COMMON) flow/fru_tile.tcl constraints/fru_tile.sdc

# $(call tile_abstract,DATABASE,OUTPUT)
tile_abstract = for corner in slow typical fast; do \
	  LEVEL=fru_tile CORNER=$$corner INPUT=$(1) OUTPUT=$(2) FRU_VIEWS=1 \
	    $(call run_layout,flow/abstract.tcl,$(2)_$$corner.log) || exit 1; \
	done

$(TILE)/abstract.lef: $(TILE)/abstract.stamp
	$(call tile_abstract,$(TILE)/$(ABSTRACT_FROM).odb,$(TILE)/abstract)

.PHONY: tile-synth tile-floorplan tile-scan tile-pdn tile-spares tile-gplace tile-repair tile-place tile-abstract
.PHONY: tile-cts tile-groute tile-route tile-eco tile-final tile-gds
tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-scan: $(TILE)/scan.odb
tile-pdn: $(TILE)/pdn.odb
tile-spares: $(TILE)/spares.odb
tile-gplace: $(TILE)/gplace.odb
tile-repair: $(TILE)/repair.odb
tile-place: $(TILE)/place.odb
tile-cts: $(TILE)/cts.odb
tile-groute: $(TILE)/groute.odb
tile-route: $(TILE)/route.odb
tile-eco: $(TILE)/eco.odb
tile-final: $(TILE)/final.odb
tile-abstract: $(TILE)/abstract.lef
tile-gds: $(TILE)/final.gds
tile: tile-final tile-abstract tile-gds

# Top: synthesis, with the tile as a black box timed by its slow view
$(TOP)/synth.stamp: $(TILE)/abstract.lef FORCE
	@STAMP_TEXT="$(TOOL_VERSIONS)" scripts/stamp.sh $@ $(TOP_RTL) constraints/karshi_fru.sdc tools/synth.tcl tools/tools.mk $(TILE)/abstract_slow.lib $(TILE)/abstract.lef

$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call run_synthesis,karshi_fru,$(TOP)/synth,$(TOP_RTL),constraints/karshi_fru.sdc,$(SRAM_LIBS) $(TILE)/abstract_slow.lib,$(SRAM_LEFS) $(TILE)/abstract.lef,fru_tile,)

# Top: layout through detailed placement
$(eval $(call stage,karshi_fru,floorplan,flow/floorplan_top.tcl,synth.v,$(TILE)/abstract.lef $(TILE)/abstract_slow.lib $(LAYOUT_SETTINGS_karshi_fru)))
$(eval $(call stage,karshi_fru,scan,flow/scan_swap.tcl,floorplan.odb,))
$(eval $(call stage,karshi_fru,pdn,flow/pdn_top.tcl,scan.odb,))
$(eval $(call stage,karshi_fru,spares,flow/spares.tcl,pdn.odb,flow/spare_groups.tcl))
$(eval $(call stage,karshi_fru,gplace,flow/gplace.tcl,spares.odb,flow/scan_stitch.tcl flow/spare_groups.tcl $(TILE)/gplace.odb))
$(eval $(call stage,karshi_fru,repair,flow/repair.tcl,gplace.odb,))
$(eval $(call stage,karshi_fru,place,flow/place.tcl,repair.odb,))

# Top: clock tree, routing, the timing ECO and the final database. The
# stages behind the tree time the top in the functional mode, and two more
# repair the hold of the shift paths in the shift mode, after the tree
# and after the ECO.
$(eval $(call stage,karshi_fru,cts,flow/cts_top.tcl,place.odb,tools/tools.mk))
$(eval $(call stage,karshi_fru,cts_shift,flow/shift_hold.tcl,cts.odb,))
$(eval $(call stage,karshi_fru,groute,flow/groute.tcl,cts_shift.odb,))
$(eval $(call stage,karshi_fru,route,flow/route.tcl,groute.odb,))
$(eval $(call stage,karshi_fru,eco,flow/eco.tcl,route.odb,))
$(eval $(call stage,karshi_fru,eco_shift,flow/shift_hold.tcl,eco.odb,))
$(eval $(call stage,karshi_fru,final,flow/final.tcl,eco_shift.odb,))
$(TOP)/final.v: $(TOP)/final.odb

# Top: shift-mode timing of the final database, for check-slack. The log
# is kept only once the session has ended well.
$(TOP)/final_shift.stamp: $(TOP)/final.odb FORCE
	@STAMP_TEXT="$(TOOL_VERSIONS)" scripts/stamp.sh $@ $(TOP)/final.odb $(TOP)/final_slow.spef $(TOP)/final_fast.spef \
	  flow/final_shift.tcl $(FLOW_COMMON) flow/karshi_fru.tcl constraints/karshi_fru.sdc

$(TOP)/final_shift.log: $(TOP)/final_shift.stamp
	rm -f $@
	LEVEL=karshi_fru INPUT=$(TOP)/final.odb PARASITICS=$(TOP)/final OUTPUT=$(TOP)/final_shift \
	  $(call run_layout,flow/final_shift.tcl,$@.partial) && mv $@.partial $@

.PHONY: top-synth top-floorplan top-scan top-pdn top-spares top-gplace top-repair top-place
.PHONY: top-cts top-cts-shift top-groute top-route top-eco top-eco-shift top-final top-final-shift top-gds
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-scan: $(TOP)/scan.odb
top-pdn: $(TOP)/pdn.odb
top-spares: $(TOP)/spares.odb
top-gplace: $(TOP)/gplace.odb
top-repair: $(TOP)/repair.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-cts-shift: $(TOP)/cts_shift.odb
top-groute: $(TOP)/groute.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-eco-shift: $(TOP)/eco_shift.odb
top-final: $(TOP)/final.odb
top-final-shift: $(TOP)/final_shift.log
top-gds: $(TOP)/final.gds
top: top-final top-final-shift top-gds

# GDS of a routed level: the DEF streamed by KLayout with the cells' GDS
# merged in. The technology file is written beside the DEF, because its LEF
# paths count from the DEF's folder. The SRAMs have no GDS in the kit and
# stay empty cells.
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
PYTHON_EXE ?= python3

# $(call merge_gds,LEVEL,LEFS,GDS,FOLDER), FOLDER being the level's build
# folder unless given
define merge_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(or $(4),$(BUILD)/$(1))/klayout.lyt --reference-dir $(or $(4),$(BUILD)/$(1)) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(2) > $(or $(4),$(BUILD)/$(1))/gds.log 2>&1
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(or $(4),$(BUILD)/$(1))/final.def \
	  -rd in_files="$(CELL_GDS) $(3)" -rd seal_file="" -rd out_file=$(or $(4),$(BUILD)/$(1))/final.gds \
	  -rd tech_file=$(or $(4),$(BUILD)/$(1))/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(or $(4),$(BUILD)/$(1))/gds.log 2>&1
endef

$(TILE)/final.gds: $(TILE)/final.odb
	$(call merge_gds,fru_tile,,)
$(TOP)/final.gds: $(TOP)/final.odb $(TILE)/final.gds
	$(call merge_gds,karshi_fru,$(SRAM_LEFS) $(TILE)/abstract.lef,$(TILE)/final.gds)

# Sign-off runs on the routed levels
signoff-tile: $(TILE)/final.gds $(TILE)/final.v $(TILE)/abstract.lef
signoff-top: $(TOP)/final.gds $(TOP)/final.v

# Floorplan and scan targets of the routed levels
.PHONY: check-floorplan check-floorplan-tile check-floorplan-top
check-floorplan: check-floorplan-tile check-floorplan-top
check-floorplan-tile: $(TILE)/final.odb
	$(PYTHON) scripts/check_floorplan.py --level fru_tile --def $(TILE)/final.def --settings flow/fru_tile.tcl --lef-dir $(PLATFORM_DIR)/lef \
	  --congestion $(TILE)/groute.congestion.rpt
check-floorplan-top: $(TOP)/final.odb
	$(PYTHON) scripts/check_floorplan.py --level karshi_fru --def $(TOP)/final.def --settings flow/karshi_fru.tcl --lef-dir $(PLATFORM_DIR)/lef --lef $(TILE)/abstract.lef \
	  --congestion $(TOP)/groute.congestion.rpt

# Spare-cell map of the routed levels, for the hand-off notes
.PHONY: spare-map
spare-map: $(TILE)/final.odb $(TOP)/final.odb
	$(PYTHON) scripts/spare_map.py --level fru_tile $(TILE)/final.def --level karshi_fru $(TOP)/final.def --output doc/spare_map.rst

# The check must fail on a floorplan that misses its targets, and on the
# routed tile with one spare group taken out
.PHONY: check-floorplan-case check-floorplan-spares-case
check-floorplan-case:
	! $(PYTHON) scripts/check_floorplan.py --level fru_tile --def tests/cases/floorplan_bad_tile.def --settings flow/fru_tile.tcl --lef-dir $(PLATFORM_DIR)/lef

check-floorplan-spares-case: $(TILE)/final.odb
	mkdir -p $(BUILD)/checks
	grep -v -E '^ *- spare_e4_[0-9]+ ' $(TILE)/final.def > $(BUILD)/checks/spare_group_removed.def
	! $(PYTHON) scripts/check_floorplan.py --level fru_tile --def $(BUILD)/checks/spare_group_removed.def --settings flow/fru_tile.tcl \
	  --lef-dir $(PLATFORM_DIR)/lef > $(BUILD)/checks/spare_group_removed.txt
	grep -q -E "FAIL  spare_groups +11 groups" $(BUILD)/checks/spare_group_removed.txt

# Equivalence of each level's final netlist with its RTL, scan held off.
# At the top the tiles and SRAMs are boxes compared at their pins.
.PHONY: equivalence equivalence-tile equivalence-top
equivalence: equivalence-tile equivalence-top

$(TILE)/place.v: $(TILE)/place.odb flow/netlist.tcl
	LEVEL=fru_tile INPUT=$< OUTPUT=$(TILE)/place $(call run_layout,flow/netlist.tcl,$(TILE)/netlist.log)
$(TOP)/place.v: $(TOP)/place.odb flow/netlist.tcl
	LEVEL=karshi_fru INPUT=$< OUTPUT=$(TOP)/place $(call run_layout,flow/netlist.tcl,$(TOP)/netlist.log)

equivalence-tile: $(TILE)/final.v
	$(call run_level_equivalence,fru_tile,$<,$(TILE_RTL),$(BUILD)/eq/fru_tile,$(TILE)/synth.stages,clk,,)
equivalence-top: $(TOP)/final.v
	$(call run_level_equivalence,karshi_fru,$<,$(TOP_RTL),$(BUILD)/eq/karshi_fru,$(TOP)/synth.stages,clk pclk,$(SRAM_LIBS) $(TILE)/abstract_slow.lib,fru_tile)

# The proof must find the fault of the case's netlist
.PHONY: equivalence-case
equivalence-case:
	mkdir -p $(BUILD)/eq
	! $(call run_level_equivalence,equivalence_case,tests/cases/equivalence_bad.v,tests/cases/equivalence_case.sv,$(BUILD)/eq/case,,clk,,) > $(BUILD)/eq/case.txt
	cat $(BUILD)/eq/case.txt
	grep -q "differs from its RTL" $(BUILD)/eq/case.txt

# Scan chains of the routed levels, the tile's chains followed through
# the tiles at the top
SCAN_CHECK = $(PYTHON) scripts/check_scan.py --lef-dir $(PLATFORM_DIR)/lef --lib-dir $(PLATFORM_DIR)/lib/NLDM
.PHONY: check-scan check-scan-tile check-scan-top check-scan-case
check-scan: check-scan-tile check-scan-top
check-scan-tile: $(TILE)/final.odb
	$(SCAN_CHECK) --level fru_tile --def $(TILE)/final.def --settings flow/fru_tile.tcl
check-scan-top: $(TOP)/final.odb
	$(SCAN_CHECK) --level karshi_fru --def $(TOP)/final.def --settings flow/karshi_fru.tcl \
	  --lef $(TILE)/abstract.lef --block fru_tile=$(TILE)/$(ABSTRACT_FROM).def

# The check must find each of the five faults of the case
check-scan-case:
	mkdir -p $(BUILD)/scancheck
	! $(SCAN_CHECK) --level fru_tile --def tests/cases/scan_bad_tile.def --settings flow/fru_tile.tcl > $(BUILD)/scancheck/case.txt
	cat $(BUILD)/scancheck/case.txt
	grep -q "fru_tile: 5 scan faults" $(BUILD)/scancheck/case.txt

# Pictures of the routed levels, small PNGs under runs/
.PHONY: pictures
pictures: $(TILE)/final.odb
	QT_QPA_PLATFORM=offscreen LEVEL=fru_tile DEF=$(TILE)/final.def PNG=runs/fru_tile_final.png \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(TILE)/picture.log 2>&1
	if [ -f $(TOP)/final.def ]; then \
	  QT_QPA_PLATFORM=offscreen LEVEL=karshi_fru DEF=$(TOP)/final.def PNG=runs/karshi_fru_final.png MORE_LEF=$(TILE)/abstract.lef \
	    $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(TOP)/picture.log 2>&1; \
	fi

# Model, testbench and sign-off
-include $(sort $(wildcard mk/*.mk))

.PHONY: clean
clean:
	rm -rf $(TILE) $(TOP)
