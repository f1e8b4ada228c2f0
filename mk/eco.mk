# Metal-only changes on the released routed databases

# A change lives in eco/NAME/ and is built by make metal-eco ECO=NAME.
# ECO_BASE is the build folder that holds the released databases, and
# ECO_DIR the change's folder, for a change not yet in the checkout.
ECO ?=
ECO_DIR ?= eco/$(ECO)
ECO_BASE ?= $(BUILD)
ECO_BUILD := $(BUILD)/eco/$(ECO)
ECO_METAL ?=
-include $(ECO_DIR)/eco.mk

# Levels with an edit script take part. The top always does, since every
# change flips a METAL bit.
ECO_LEVELS := $(foreach level,fru_tile karshi_fru,$(if $(wildcard $(ECO_DIR)/$(level).tcl),$(level)))
ECO_TILE := $(if $(filter fru_tile,$(ECO_LEVELS)),$(ECO_BUILD)/fru_tile,$(ECO_BASE)/fru_tile)

# Patched copy of the RTL and the top-level testbench
ECO_COPIED := rtl tests/tb
ECO_TILE_RTL := $(addprefix $(ECO_BUILD)/,$(TILE_RTL))
ECO_TOP_RTL := $(addprefix $(ECO_BUILD)/,$(TOP_RTL))

.PHONY: eco-named
eco-named:
	@test -n "$(ECO)" || { echo "metal eco: give ECO=NAME"; exit 1; }
	@test -f $(ECO_DIR)/rtl.patch || { echo "metal eco: no $(ECO_DIR)/rtl.patch"; exit 1; }
	@test -f $(ECO_DIR)/karshi_fru.tcl || { echo "metal eco: no $(ECO_DIR)/karshi_fru.tcl"; exit 1; }
	@test -n "$(ECO_METAL)" || { echo "metal eco: $(ECO_DIR)/eco.mk sets no ECO_METAL"; exit 1; }

$(ECO_BUILD)/copy.stamp: eco-named FORCE
	@scripts/stamp.sh $@ $(ECO_DIR)/rtl.patch $(sort $(shell find $(ECO_COPIED) -type f))

$(ECO_BUILD)/copy.done: $(ECO_BUILD)/copy.stamp
	rm -rf $(addprefix $(ECO_BUILD)/,$(ECO_COPIED))
	for folder in $(ECO_COPIED); do mkdir -p $(ECO_BUILD)/$$folder && cp -r $$folder/. $(ECO_BUILD)/$$folder/ || exit 1; done
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO_BUILD) -i $(abspath $(ECO_DIR)/rtl.patch)
	touch $@

# Design descriptions for sign-off, on the patched copy. The top's bench
# lines expect the change's METAL value.
$(ECO_BUILD)/fru_tile.json: designs/fru_tile.json $(ECO_BUILD)/copy.done scripts/eco_design.py
	python3 scripts/eco_design.py --design $< --copy $(ECO_BUILD) $(addprefix --folder ,$(ECO_COPIED)) --out $@
$(ECO_BUILD)/karshi_fru.json: design.json $(ECO_BUILD)/copy.done scripts/eco_design.py
	python3 scripts/eco_design.py --design $< --copy $(ECO_BUILD) $(addprefix --folder ,$(ECO_COPIED)) \
	  --plusarg +metal=$(ECO_METAL) --out $@

# Synthesis of the patched RTL, the reference of sign-off's equivalence
# check, the top on the released tile's views as in the release
$(ECO_BUILD)/fru_tile/synth.v: $(ECO_BUILD)/copy.done
	mkdir -p $(@D)
	$(call run_synthesis,fru_tile,$(ECO_BUILD)/fru_tile/synth,$(ECO_TILE_RTL),constraints/fru_tile.sdc,,,,fru_regfile)
$(ECO_BUILD)/karshi_fru/synth.v: $(ECO_BUILD)/copy.done
	mkdir -p $(@D)
	$(call run_synthesis,karshi_fru,$(ECO_BUILD)/karshi_fru/synth,$(ECO_TOP_RTL),constraints/karshi_fru.sdc,$(SRAM_LIBS) $(ECO_BASE)/fru_tile/abstract_slow.lib,$(SRAM_LEFS) $(ECO_BASE)/fru_tile/abstract.lef,fru_tile,)

# Layout of one level: $(call eco_level,LEVEL)
# The released database and DEF are copied in first. The DEF is the start
# of sign-off's frozen check.
define eco_level
$(ECO_BUILD)/$(1)/release.stamp: eco-named FORCE
	@scripts/stamp.sh $$@ $(ECO_BASE)/$(1)/final.odb $(ECO_BASE)/$(1)/final.def

$(ECO_BUILD)/$(1)/release.odb: $(ECO_BUILD)/$(1)/release.stamp
	cp $(ECO_BASE)/$(1)/final.def $(ECO_BUILD)/$(1)/release.def
	cp $(ECO_BASE)/$(1)/final.odb $$@

$(ECO_BUILD)/$(1)/metal.stamp: $(ECO_BUILD)/$(1)/release.odb FORCE
	@STAMP_TEXT="$(TOOL_VERSIONS)" scripts/stamp.sh $$@ $(ECO_BUILD)/$(1)/release.odb $(ECO_DIR)/$(1).tcl \
	  flow/metal_eco.tcl $(FLOW_COMMON) flow/$(1).tcl constraints/$(1).sdc

$(ECO_BUILD)/$(1)/metal.odb: $(ECO_BUILD)/$(1)/metal.stamp
	LEVEL=$(1) ECO_EDIT=$(ECO_DIR)/$(1).tcl INPUT=$(ECO_BUILD)/$(1)/release.odb OUTPUT=$(ECO_BUILD)/$(1)/metal \
	  $$(call run_layout,flow/metal_eco.tcl,$(ECO_BUILD)/$(1)/metal.log)

$(ECO_BUILD)/$(1)/final.odb: $(ECO_BUILD)/$(1)/metal.odb flow/final.tcl
	LEVEL=$(1) INPUT=$(ECO_BUILD)/$(1)/metal.odb OUTPUT=$(ECO_BUILD)/$(1)/final \
	  $$(call run_layout,flow/final.tcl,$(ECO_BUILD)/$(1)/final.log)
$(ECO_BUILD)/$(1)/final.v: $(ECO_BUILD)/$(1)/final.odb
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level,$(level))))

$(ECO_BUILD)/fru_tile/abstract.lef: $(ECO_BUILD)/fru_tile/final.odb flow/abstract.tcl
	$(call tile_abstract,$(ECO_BUILD)/fru_tile/final.odb,$(ECO_BUILD)/fru_tile/abstract)

# GDS, the top's with the tile of the change, or the released one
$(ECO_BUILD)/fru_tile/final.gds: $(ECO_BUILD)/fru_tile/final.odb
	$(call merge_gds,fru_tile,,,$(ECO_BUILD)/fru_tile)
$(ECO_BUILD)/karshi_fru/final.gds: $(ECO_BUILD)/karshi_fru/final.odb $(if $(filter fru_tile,$(ECO_LEVELS)),$(ECO_TILE)/final.gds $(ECO_TILE)/abstract.lef)
	$(call merge_gds,karshi_fru,$(SRAM_LEFS) $(ECO_TILE)/abstract.lef,$(ECO_TILE)/final.gds,$(ECO_BUILD)/karshi_fru)

.PHONY: metal-eco metal-eco-equivalence metal-eco-signoff metal-eco-case metal-ecos
metal-eco: eco-named $(foreach level,$(ECO_LEVELS),$(ECO_BUILD)/$(level)/final.gds $(ECO_BUILD)/$(level)/synth.v $(ECO_BUILD)/$(level).json) \
  $(if $(filter fru_tile,$(ECO_LEVELS)),$(ECO_BUILD)/fru_tile/abstract.lef)

# Equivalence of each level's netlist with the patched RTL, scan held off
metal-eco-equivalence: $(addprefix metal-eco-equivalence-,$(ECO_LEVELS))
.PHONY: metal-eco-equivalence-fru_tile metal-eco-equivalence-karshi_fru
metal-eco-equivalence-fru_tile: $(ECO_BUILD)/fru_tile/final.v $(ECO_BUILD)/fru_tile/synth.v
	$(call run_level_equivalence,fru_tile,$<,$(ECO_TILE_RTL),$(ECO_BUILD)/eq/fru_tile,$(ECO_BUILD)/fru_tile/synth.stages,clk,,)
metal-eco-equivalence-karshi_fru: $(ECO_BUILD)/karshi_fru/final.v $(ECO_BUILD)/karshi_fru/synth.v
	$(call run_level_equivalence,karshi_fru,$<,$(ECO_TOP_RTL),$(ECO_BUILD)/eq/karshi_fru,$(ECO_BUILD)/karshi_fru/synth.stages,clk pclk,$(SRAM_LIBS) $(ECO_TILE)/abstract_slow.lib,fru_tile)

# Sign-off of each level with the change's own configuration, the tile
# first, because the top's levels check reads the tile's run.
# ECO_SIGNOFF_ONLY=frozen,routing, for example, limits the checks.
ECO_SIGNOFF_ONLY ?=
metal-eco-signoff: $(addprefix metal-eco-signoff-,$(ECO_LEVELS))
.PHONY: metal-eco-signoff-fru_tile metal-eco-signoff-karshi_fru
metal-eco-signoff-fru_tile: $(addprefix $(ECO_BUILD)/fru_tile,/final.gds /synth.v /abstract.lef .json)
	$(SIGNOFF) run $(ECO_DIR)/fru_tile.toml --out $(ECO_BUILD)/signoff/fru_tile -j $(SIGNOFF_JOBS) \
	  $(if $(ECO_SIGNOFF_ONLY),--only $(ECO_SIGNOFF_ONLY)) $(SIGNOFF_FLAGS)
metal-eco-signoff-karshi_fru: $(addprefix $(ECO_BUILD)/karshi_fru,/final.gds /synth.v .json) \
  $(if $(filter fru_tile,$(ECO_LEVELS)),metal-eco-signoff-fru_tile)
	$(SIGNOFF) run $(ECO_DIR)/karshi_fru.toml --out $(ECO_BUILD)/signoff/karshi_fru -j $(SIGNOFF_JOBS) \
	  $(if $(ECO_SIGNOFF_ONLY),--only $(ECO_SIGNOFF_ONLY)) $(SIGNOFF_FLAGS)

# Every change in eco/, built, proved and signed off after the release
ECOS := $(notdir $(patsubst %/,%,$(wildcard eco/*/)))
metal-ecos: $(TILE)/final.gds $(TOP)/final.gds
	for name in $(ECOS); do $(MAKE) metal-eco-equivalence metal-eco-signoff ECO=$$name || exit 1; done
signoff: metal-ecos

# The stage must refuse an edit that moves a cell, and one that leaves a
# net without its driver. Both run on the released tile.
ECO_CASE_BASE = $(ECO_BASE)/fru_tile/final.odb
metal-eco-case:
	test -f $(ECO_CASE_BASE)
	mkdir -p $(BUILD)/eco/cases
	$(call layout_case,LEVEL=fru_tile ECO_EDIT=tests/cases/metal_eco_moved_cell.tcl INPUT=$(ECO_CASE_BASE) OUTPUT=$(BUILD)/eco/cases/moved_cell,flow/metal_eco.tcl,$(BUILD)/eco/cases/moved_cell.log,metal eco)
	grep -q "cells changed by the edit (0 added, 0 removed, 1 moved, 0 resized)" $(BUILD)/eco/cases/moved_cell.log
	$(call layout_case,LEVEL=fru_tile ECO_EDIT=tests/cases/metal_eco_open_net.tcl INPUT=$(ECO_CASE_BASE) OUTPUT=$(BUILD)/eco/cases/open_net,flow/metal_eco.tcl,$(BUILD)/eco/cases/open_net.log,metal eco)
	grep -q "touched nets have no single driver" $(BUILD)/eco/cases/open_net.log
