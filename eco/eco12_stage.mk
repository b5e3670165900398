# ECO STAGES
# Each level's 1.2 script runs on that level's routed release 1.1 database and writes its database,
# DEF, netlist, GDS and report into the level's folder under build/eco12. The stamp covers this
# file, so that a change to the checks in eco12.mk does not run the ECO again.
ECO12_SCRIPTS = eco/eco12_steps.tcl eco/eco_steps.tcl tools/eco_repair.tcl tools/eco_route_check.tcl

eco12_cell_libs = $(call CELL_LIB,$(CELL_CORNER_$(2))) $(if $(filter fsi_top,$(1)),$(call IO_LIB,$(IO_CORNER_$(2)))) \
	$(foreach macro,$($(1)_MACROS),$(SRAM_VIEWS)/lib/$(macro)_$(SRAM_CORNER_$(2)).lib) \
	$(if $(filter fsi_top,$(1)),$(abspath $(ECO12_BUILD)/fsi_part)/fsi_part_$(2).lib)

ECO12_LEFS_fsi_part = $(ECO_LEFS_fsi_part)
ECO12_LEFS_fsi_top = $(subst $(abspath $(ECO_BUILD)/fsi_part/fsi_part.lef),$(abspath $(ECO12_BUILD)/fsi_part/fsi_part.lef),$(ECO_LEFS_fsi_top))
ECO12_GDS_fsi_part = $(ECO_GDS_fsi_part)
ECO12_GDS_fsi_top = $(subst $(abspath $(ECO_BUILD)/fsi_part/final.gds),$(abspath $(ECO12_BUILD)/fsi_part/final.gds),$(ECO_GDS_fsi_top))

ECO12_NEEDS_fsi_part =
ECO12_NEEDS_fsi_top = $(ECO12_BUILD)/fsi_part/fsi_part.lef

# $(call eco12_stage_rules,level)
define eco12_stage_rules
$(1)_ECO12_STAMP := $(ECO12_BUILD)/$(1)/.eco-$$(call content_hash,eco/$(1)_eco12.tcl $$(ECO12_SCRIPTS) eco/eco12_stage.mk eco/eco.mk)-$$(notdir $$($(1)_ECO_STAMP))

$$($(1)_ECO12_STAMP): $$($(1)_ECO_STAMP) $$(ECO12_NEEDS_$(1))
	rm -f $(ECO12_BUILD)/$(1)/.eco-*
	rm -rf $(ECO12_BUILD)/$(1)/work
	mkdir -p $(ECO12_BUILD)/$(1)
	ECO_START_ODB=$$(abspath $(ECO_BUILD)/$(1)/final.odb) \
		SLOW_LIB_FILES="$$(call eco12_cell_libs,$(1),slow)" FAST_LIB_FILES="$$(call eco12_cell_libs,$(1),fast)" \
		PLATFORM_DIR=$$(PLATFORM_DIR) RCX_RULES=$$(PLATFORM_DIR)/rcx_patterns.rules MIN_ROUTING_LAYER=Metal2 \
		DETAILED_ROUTE_END_ITERATION=20 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" REPAIR_SETUP_MARGIN=0.1 \
		$$(ECO_SETTINGS_$(1)) ECO_REPAIR_HOOK=$$(abspath tools/eco_repair.tcl) ECO_CHECK_HOOK=$$(abspath tools/eco_route_check.tcl) \
		ECO_WORK_DIR=$$(abspath $(ECO12_BUILD)/$(1)/work) ECO_OUT_ODB=$$(abspath $(ECO12_BUILD)/$(1)/final.odb) \
		ECO_OUT_DEF=$$(abspath $(ECO12_BUILD)/$(1)/final.def) ECO_OUT_VERILOG=$$(abspath $(ECO12_BUILD)/$(1)/final.v) \
		ECO_REPORT=$$(abspath $(ECO12_BUILD)/$(1)/eco.rpt) ECO_OUT_GDS=$$(abspath $(ECO12_BUILD)/$(1)/final.gds) \
		FLOW_HOME=$$(FLOW_HOME) KLAYOUT_TECH_FILE=$$(PLATFORM_DIR)/sg13g2.lyt \
		ECO_LEFS="$$(ECO12_LEFS_$(1))" ECO_GDS_CELLS="$$(ECO12_GDS_$(1))" GDS_ALLOW_EMPTY='$$(ECO_GDS_ALLOW_EMPTY)' \
		$$(call pnr_script,eco/$(1)_eco12.tcl) > $(ECO12_BUILD)/$(1)/eco.log 2>&1 \
		|| { tail -n 30 $(ECO12_BUILD)/$(1)/eco.log; exit 1; }
	cat $(ECO12_BUILD)/$(1)/eco.rpt | head -n 20
	touch $$@
endef

$(eval $(call eco12_stage_rules,fsi_part))
$(eval $(call eco12_stage_rules,fsi_top))

$(ECO12_BUILD)/fsi_part/final.def $(ECO12_BUILD)/fsi_part/final.v $(ECO12_BUILD)/fsi_part/final.gds: $(fsi_part_ECO12_STAMP) ;
$(ECO12_BUILD)/fsi_top/final.def $(ECO12_BUILD)/fsi_top/final.v $(ECO12_BUILD)/fsi_top/final.gds: $(fsi_top_ECO12_STAMP) ;
