# Hand-off views of both levels, for integration

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: handoff handoff-tile handoff-top clean-handoff
handoff: handoff-tile handoff-top
handoff-tile: check-handoff-tile
handoff-top: check-handoff-top

# Files that other rules leave beside their target
$(foreach corner,$(HANDOFF_CORNERS),$(TILE)/abstract_$(corner).lib): $(TILE)/abstract.lef
	test -f $@
$(foreach corner,$(HANDOFF_CORNERS),$(TILE)/final_$(corner).spef): $(TILE)/final.odb
	test -f $@
$(foreach corner,$(HANDOFF_CORNERS),$(TOP)/final_$(corner).spef): $(TOP)/final.odb
	test -f $@

# Top: hard-macro LEF and Liberty, one corner a session, the LEF written in
# the slow one. The tile's views are its abstract.
$(TOP)/handoff.stamp: $(TOP)/final.odb $(TILE)/abstract.lef FORCE
	@STAMP_TEXT="$(TOOL_VERSIONS)" scripts/stamp.sh $@ $(TOP)/final.odb flow/handoff_views.tcl $(FLOW_COMMON) \
	  flow/karshi_fru.tcl constraints/karshi_fru.sdc $(foreach corner,$(HANDOFF_CORNERS),$(TILE)/abstract_$(corner).lib)

$(TOP)/handoff.lef: $(TOP)/handoff.stamp $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/final_$(corner).spef)
	for corner in $(HANDOFF_CORNERS); do \
	  LEVEL=karshi_fru CORNER=$$corner INPUT=$(TOP)/final.odb SPEF=$(TOP)/final_$$corner.spef OUTPUT=$(TOP)/handoff FRU_VIEWS=1 \
	    $(call run_layout,flow/handoff_views.tcl,$(TOP)/handoff_$$corner.log) || exit 1; \
	done
$(foreach corner,$(HANDOFF_CORNERS),$(TOP)/handoff_$(corner).lib): $(TOP)/handoff.lef
	test -f $@

# Constraints of each mode, written back by the timer on the routed level:
# $(call handoff_sdc,LEVEL,MODE,MORE_INPUTS)
define handoff_sdc
$(BUILD)/$(1)/handoff_$(2).stamp: $(BUILD)/$(1)/final.odb $(3) FORCE
	@STAMP_TEXT="$(TOOL_VERSIONS) $(2)" scripts/stamp.sh $$@ $(BUILD)/$(1)/final.odb flow/handoff_sdc.tcl $(FLOW_COMMON) \
	  flow/$(1).tcl constraints/$(1).sdc $(3)

$(BUILD)/$(1)/handoff_$(2).sdc: $(BUILD)/$(1)/handoff_$(2).stamp $(BUILD)/$(1)/final_slow.spef $(BUILD)/$(1)/final_fast.spef
	LEVEL=$(1) MODE=$(2) INPUT=$(BUILD)/$(1)/final.odb SPEF=$(BUILD)/$(1)/final_CORNER.spef OUTPUT=$$@ \
	  $$(call run_layout,flow/handoff_sdc.tcl,$(BUILD)/$(1)/handoff_$(2).log)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,fru_tile,$(mode),)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,karshi_fru,$(mode),$(TILE)/abstract_slow.lib $(TILE)/abstract_fast.lib)))

# The hand-off folders
# Each file is a copy of one in the level's folder, named for its level:
# $(call handoff_copies,LEVEL,LEF,LIBERTY_STEM)
handoff_names = $(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)
handoff_copy = mkdir -p $(@D); cp $< $@

define handoff_copies
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	$$(handoff_copy)
$(HANDOFF)/$(1)/$(1).lef: $(2)
	$$(handoff_copy)
$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final.v
	$$(handoff_copy)
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib): $(HANDOFF)/$(1)/$(1)_%.lib: $(3)_%.lib
	$$(handoff_copy)
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef): $(HANDOFF)/$(1)/$(1)_%.spef: $(BUILD)/$(1)/final_%.spef
	$$(handoff_copy)
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc): $(HANDOFF)/$(1)/$(1)_%.sdc: $(BUILD)/$(1)/handoff_%.sdc
	$$(handoff_copy)
endef
$(eval $(call handoff_copies,fru_tile,$(TILE)/abstract.lef,$(TILE)/abstract))
$(eval $(call handoff_copies,karshi_fru,$(TOP)/handoff.lef,$(TOP)/handoff))
TILE_HANDOFF := $(addprefix $(HANDOFF)/fru_tile/,$(call handoff_names,fru_tile))
TOP_HANDOFF := $(addprefix $(HANDOFF)/karshi_fru/,$(call handoff_names,karshi_fru))

clean: clean-handoff
clean-handoff:
	rm -rf $(HANDOFF)

# Checks of the hand-off files
# Each one passes only on its PASS line and a clean exit. The pin edges are
# those of doc/interface.rst at the top and doc/floorplan.rst in the tile.
TILE_PIN_EDGES := --edge "west=bcast_data* cap_en* cap_addr*" --edge "east=res_*" \
	--edge "south=task_* cfg_* clk rst_n scan_en scan_in* scan_out*"
TOP_PIN_EDGES := --edge "west=s_smp_* s_hpf_*" --edge "east=m_pix_* m_hwb_*" \
	--edge "south=apb_* scan_* clk pclk rst_n presetn"
TILE_LAYERS := --supply-layers M5 --blocked M1-M5
TOP_LAYERS := --supply-layers M8,M9 --blocked M1-M7 --open M8,M9

# $(call script_check,COMMAND,REPORT,VERDICT)
script_check = { $(1) > $(2) 2>&1; status=$$?; cat $(2); \
	[ $$status -eq 0 ] && grep -q "^PASS  $(3)" $(2) && ! grep -q "^FAIL" $(2); }

# $(call handoff_checks,LEVEL,FOLDER,EDGES,LAYERS,MACRO_LIBS)
handoff_checks = mkdir -p $(CHECKS); failed=0; \
	$(call script_check,$(PYTHON_EXE) scripts/check_lef_gds.py --lef $(2)/$(1).lef --gds $(2)/$(1).gds --cell $(1) \
	  --tech $(KLAYOUT_TECH),$(CHECKS)/handoff_$(1)_lef_gds.txt,lef-gds $(1):) || failed=1; \
	$(call script_check,$(PYTHON) scripts/check_abstract.py --lef $(2)/$(1).lef --cell $(1) $(3) $(4),$(CHECKS)/handoff_$(1)_abstract.txt,abstract $(1):) || failed=1; \
	$(call script_check,$(PYTHON) scripts/check_liberty_ports.py --netlist $(2)/$(1).v --cell $(1) \
	  $(foreach corner,$(HANDOFF_CORNERS),--lib $(2)/$(1)_$(corner).lib),$(CHECKS)/handoff_$(1)_liberty.txt,liberty $(1)) || failed=1; \
	for mode in $(HANDOFF_MODES); do \
	  $(call layout_check,LEVEL=$(1) MODE=$$mode NETLIST=$(2)/$(1).v SDC=$(2)/$(1)_$$mode.sdc MACRO_LIBS="$(5)",flow/checks/handoff_sdc.tcl,$(CHECKS)/handoff_$(1)_$$mode.log,handoff sdc $(1) $$mode) || failed=1; \
	done; exit $$failed

.PHONY: check-handoff check-handoff-tile check-handoff-top
check-handoff: check-handoff-tile check-handoff-top
check-handoff-tile: $(TILE_HANDOFF)
	@$(call handoff_checks,fru_tile,$(HANDOFF)/fru_tile,$(TILE_PIN_EDGES),$(TILE_LAYERS),)
check-handoff-top: $(TOP_HANDOFF) $(HANDOFF)/fru_tile/fru_tile_slow.lib
	@$(call handoff_checks,karshi_fru,$(HANDOFF)/karshi_fru,$(TOP_PIN_EDGES),$(TOP_LAYERS),$(SRAM_LIBS) $(HANDOFF)/fru_tile/fru_tile_slow.lib)

# Each check must fail on its bad input
.PHONY: check-handoff-cases check-handoff-lef-gds-case check-handoff-abstract-case check-handoff-liberty-case check-handoff-sdc-case
check-handoff-cases: check-handoff-lef-gds-case check-handoff-abstract-case check-handoff-liberty-case check-handoff-sdc-case
checks-cases: check-handoff-cases

# A LEF one database unit wider than the tile's GDS, with a pin that the
# GDS lacks
check-handoff-lef-gds-case: $(TILE)/final.gds
	mkdir -p $(CHECKS)
	! $(PYTHON_EXE) scripts/check_lef_gds.py --lef tests/cases/handoff_bad_tile.lef --gds $(TILE)/final.gds --cell fru_tile \
	  --tech $(KLAYOUT_TECH) > $(CHECKS)/handoff_lef_gds_case.txt
	cat $(CHECKS)/handoff_lef_gds_case.txt
	grep -q "^FAIL  outline     DIEAREA" $(CHECKS)/handoff_lef_gds_case.txt
	grep -q "only in the LEF (1): clock_in" $(CHECKS)/handoff_lef_gds_case.txt

# A top LEF with pins off their edges, an unused pattern, no M8 supply and
# blockages on M8 and M9 but not on M7
check-handoff-abstract-case:
	mkdir -p $(CHECKS)
	! $(PYTHON) scripts/check_abstract.py --lef tests/cases/handoff_bad_edges.lef --cell karshi_fru $(TOP_PIN_EDGES) $(TOP_LAYERS) \
	  > $(CHECKS)/handoff_abstract_case.txt
	cat $(CHECKS)/handoff_abstract_case.txt
	grep -q "^FAIL  edges .*s_smp_tvalid off the west edge" $(CHECKS)/handoff_abstract_case.txt
	grep -q "^FAIL  names .*patterns with no pin: s_hpf_\*" $(CHECKS)/handoff_abstract_case.txt
	grep -q "^FAIL  supplies .*VDD has nothing on M8" $(CHECKS)/handoff_abstract_case.txt
	grep -q "^FAIL  blockage .*not blocked over the outline: M7" $(CHECKS)/handoff_abstract_case.txt

# A Liberty cell short of a bus bit and a port, with a pin of its own
check-handoff-liberty-case:
	mkdir -p $(CHECKS)
	! $(PYTHON) scripts/check_liberty_ports.py --netlist tests/cases/handoff_ports.v --cell handoff_ports \
	  --lib tests/cases/handoff_ports_bad.lib > $(CHECKS)/handoff_liberty_case.txt
	cat $(CHECKS)/handoff_liberty_case.txt
	grep -q "ports without a pin (2): result\[1\] valid" $(CHECKS)/handoff_liberty_case.txt
	grep -q "pins without a port (1): spare" $(CHECKS)/handoff_liberty_case.txt
	grep -q "^FAIL  liberty handoff_ports handoff_ports_bad.lib" $(CHECKS)/handoff_liberty_case.txt

# An SDC that names a port and a pin that the tile's netlist lacks
check-handoff-sdc-case: $(TILE)/final.v
	mkdir -p $(CHECKS)
	$(call layout_case,LEVEL=fru_tile MODE=func NETLIST=$(TILE)/final.v SDC=tests/cases/handoff_unmatched.sdc MACRO_LIBS="",flow/checks/handoff_sdc.tcl,$(CHECKS)/handoff_sdc_case.log,handoff sdc fru_tile func)
	grep -q "port 'scan_enable' not found" $(CHECKS)/handoff_sdc_case.log
