# RELEASE 1.1 ECO
# Counters that clear on a write, made on the routed release 1.0 databases. The patched sources live
# in a copy under build/eco/src, so that the released RTL, testbench and layouts stay as they are.
ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch eco/tb_chip.patch eco/tb_part.patch
ECO_SOURCES = $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/part/*.sv tests/cases/*))
ECO_SRC_STAMP := $(ECO_BUILD)/.src-$(call content_hash,$(ECO_PATCHES) $(ECO_SOURCES))

$(ECO_SRC_STAMP): $(ECO_PATCHES)
	rm -rf $(ECO_SRC) $(ECO_BUILD)/.src-*
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)/
	cd $(ECO_SRC) && for patch in $(abspath $(ECO_PATCHES)); do \
		patch -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

eco-src: $(ECO_SRC_STAMP)

# PATCHED RTL
# The ECO netlists are proved against these, and sign-off's equiv reads them as the resynthesized RTL.
fsi_part_eco_RTL = $(addprefix $(ECO_SRC)/,$(fsi_part_RTL))
fsi_top_eco_RTL = $(addprefix $(ECO_SRC)/,$(fsi_top_RTL))

# $(call eco_synth_rules,level)
define eco_synth_rules
$(1)_ECO_SYNTH_STAMP := $(ECO_BUILD)/$(1)/.synth-$$(call content_hash,$$($(1)_SDC) tools/synth.tcl tools/tools.mk)-$$(notdir $$(ECO_SRC_STAMP))

$$($(1)_ECO_SYNTH_STAMP): $$(ECO_SRC_STAMP)
	mkdir -p $(ECO_BUILD)/$(1)
	rm -f $(ECO_BUILD)/$(1)/.synth-*
	$$(call synth_run,$$($(1)_TOP),$$($(1)_eco_RTL),$$($(1)_MACROS),$$($(1)_BLACKBOXES),$$($(1)_SDC),$(ECO_BUILD)/$(1)/synth.v,$$($(1)_LIBS))
	touch $$@
endef

$(eval $(call eco_synth_rules,fsi_part))
$(eval $(call eco_synth_rules,fsi_top))

part-eco-synth: $(fsi_part_ECO_SYNTH_STAMP)
top-eco-synth: $(fsi_top_ECO_SYNTH_STAMP)

.PHONY: eco-src part-eco-synth top-eco-synth

# ECO STAGES
# Each level's ECO script runs on that level's routed release database and writes the ECO's
# database, DEF, netlist, GDS and report into the level's folder under build/eco. A stage is redone
# when its script, its hooks or the released database's stamp changes.
ECO_SCRIPTS = eco/eco_steps.tcl tools/eco_repair.tcl tools/eco_route_check.tcl


# Each level's views at a corner: the cells, the pads, the SRAMs and, at the top, the ECO partition
eco_cell_libs = $(call CELL_LIB,$(CELL_CORNER_$(2))) $(if $(filter fsi_top,$(1)),$(call IO_LIB,$(IO_CORNER_$(2)))) \
	$(foreach macro,$($(1)_MACROS),$(SRAM_VIEWS)/lib/$(macro)_$(SRAM_CORNER_$(2)).lib) \
	$(if $(filter fsi_top,$(1)),$(abspath $(ECO_BUILD)/fsi_part)/fsi_part_$(2).lib)

# The level's routing and repair settings, as its flow configuration gives them
ECO_SETTINGS_fsi_part = FASTROUTE_TCL=$(abspath flow/fsi_part/fastroute.tcl) MAX_ROUTING_LAYER=Metal5 \
	REPAIR_HOLD_MARGIN=0.1 ECO_MODES="func $(abspath flow/fsi_part/flow.sdc) shift $(abspath constraints/fsi_part.shift.sdc)"
ECO_SETTINGS_fsi_top = FASTROUTE_TCL=$(abspath flow/fsi_top/fastroute.tcl) MAX_ROUTING_LAYER=TopMetal2 \
	REPAIR_HOLD_MARGIN=0.15 ROUTE_HOLD_MARGIN=0.1 $(fsi_top_PNR_SETTINGS) ECO_EXTRACT_OPTIONS=$(PNR_EXTRACT_ABUTTED) \
	ECO_MODES="func $(abspath flow/fsi_top/flow.sdc) shift $(abspath constraints/fsi_top.shift.sdc)"

ECO_LEFS_fsi_part = $(PLATFORM_LEFS) $(SRAM_VIEWS)/lef/$(fsi_part_MACROS).lef
ECO_LEFS_fsi_top = $(PLATFORM_LEFS) $(foreach macro,$(fsi_top_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef) \
	$(abspath $(ECO_BUILD)/fsi_part/fsi_part.lef) $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
ECO_GDS_fsi_part = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/$(fsi_part_MACROS).gds
ECO_GDS_fsi_top = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(fsi_top_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds) \
	$(abspath $(ECO_BUILD)/fsi_part/final.gds) $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds

# The SRAMs' GDS has empty bit-cell helpers, which the GDS merge would otherwise stop on.
ECO_GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# The top's stage waits for the partition's ECO views, which it is timed and merged with.
ECO_NEEDS_fsi_part =
ECO_NEEDS_fsi_top = $(ECO_BUILD)/fsi_part/fsi_part.lef

# $(call eco_stage_rules,level)
define eco_stage_rules
$(1)_ECO_STAMP := $(ECO_BUILD)/$(1)/.eco-$$(call content_hash,eco/$(1)_eco.tcl $$(ECO_SCRIPTS) eco/eco.mk)-$$(notdir $$($(1)_GDS_STAMP))

$$($(1)_ECO_STAMP): $$($(1)_GDS_STAMP) $$(ECO_NEEDS_$(1))
	rm -f $(ECO_BUILD)/$(1)/.eco-*
	rm -rf $(ECO_BUILD)/$(1)/work
	mkdir -p $(ECO_BUILD)/$(1)
	ECO_START_ODB=$$($(1)_RESULTS)/6_final.odb \
		SLOW_LIB_FILES="$$(call eco_cell_libs,$(1),slow)" FAST_LIB_FILES="$$(call eco_cell_libs,$(1),fast)" \
		PLATFORM_DIR=$$(PLATFORM_DIR) RCX_RULES=$$(PLATFORM_DIR)/rcx_patterns.rules MIN_ROUTING_LAYER=Metal2 \
		DETAILED_ROUTE_END_ITERATION=20 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" REPAIR_SETUP_MARGIN=0.1 \
		$$(ECO_SETTINGS_$(1)) ECO_REPAIR_HOOK=$$(abspath tools/eco_repair.tcl) ECO_CHECK_HOOK=$$(abspath tools/eco_route_check.tcl) \
		ECO_WORK_DIR=$$(abspath $(ECO_BUILD)/$(1)/work) ECO_OUT_ODB=$$(abspath $(ECO_BUILD)/$(1)/final.odb) \
		ECO_OUT_DEF=$$(abspath $(ECO_BUILD)/$(1)/final.def) ECO_OUT_VERILOG=$$(abspath $(ECO_BUILD)/$(1)/final.v) \
		ECO_REPORT=$$(abspath $(ECO_BUILD)/$(1)/eco.rpt) ECO_OUT_GDS=$$(abspath $(ECO_BUILD)/$(1)/final.gds) \
		FLOW_HOME=$$(FLOW_HOME) KLAYOUT_TECH_FILE=$$(PLATFORM_DIR)/sg13g2.lyt \
		ECO_LEFS="$$(ECO_LEFS_$(1))" ECO_GDS_CELLS="$$(ECO_GDS_$(1))" GDS_ALLOW_EMPTY='$$(ECO_GDS_ALLOW_EMPTY)' \
		$$(call pnr_script,eco/$(1)_eco.tcl) > $(ECO_BUILD)/$(1)/eco.log 2>&1 \
		|| { tail -n 30 $(ECO_BUILD)/$(1)/eco.log; exit 1; }
	cat $(ECO_BUILD)/$(1)/eco.rpt | head -n 20
	touch $$@
endef

$(eval $(call eco_stage_rules,fsi_part))
$(eval $(call eco_stage_rules,fsi_top))

# The files that each stage writes, for the rules that name them
$(ECO_BUILD)/fsi_part/final.def $(ECO_BUILD)/fsi_part/final.v $(ECO_BUILD)/fsi_part/final.gds: $(fsi_part_ECO_STAMP) ;
$(ECO_BUILD)/fsi_top/final.def $(ECO_BUILD)/fsi_top/final.v $(ECO_BUILD)/fsi_top/final.gds: $(fsi_top_ECO_STAMP) ;

# PARTITION VIEWS
# Written as for release 1.0, one corner a session. The abstract must stay the released one, since
# the top's layout is not redone.
eco_part_view = VIEW_LEFS="$(PLATFORM_LEFS) $(foreach macro,$(fsi_part_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)" \
	CORNER_LIBS="$(call fsi_part_CORNER_LIBS,$(1))" STAGE_DEF=$(abspath $(ECO_BUILD)/fsi_part/final.def) \
	SIGNOFF_SDC=$(abspath $(fsi_part_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(abspath $(ECO_BUILD)/fsi_part) \
	VIEW_NAME=fsi_part_$(1) VIEW_LIB=$(abspath $(ECO_BUILD)/fsi_part/fsi_part_$(1).lib) WRITE_LEF=$(2) \
	openroad -exit -no_init -no_splash -threads $(PNR_THREADS) flow/common/write_views.tcl \
	> $(ECO_BUILD)/fsi_part/views_$(1).log 2>&1

$(ECO_BUILD)/fsi_part/fsi_part.lef: $(fsi_part_ECO_STAMP) build/fsi_part/fsi_part.lef
	$(call eco_part_view,slow,1)
	$(call eco_part_view,typ,0)
	$(call eco_part_view,fast,0)
	cmp build/fsi_part/fsi_part.lef $@ || { echo "eco: the partition's abstract differs from release 1.0's" >&2; rm -f $@; exit 1; }

part-eco: $(ECO_BUILD)/fsi_part/fsi_part.lef

# TOP PARASITICS AND FILL
# The top's abstracts are the released ones, so its SPEF reads the same LEFs.
$(ECO_BUILD)/fsi_top/fsi_top_%.spef: $(fsi_top_ECO_STAMP)
	SPEF_LEFS="$(TOP_LEFS)" CORNER_LIBS="$(call eco_top_corner_libs,$*)" STAGE_DEF=$(abspath $(ECO_BUILD)/fsi_top/final.def) \
		PLATFORM_DIR=$(PLATFORM_DIR) SPEF=$(abspath $@) \
		openroad -exit -no_init -no_splash -threads $(PNR_THREADS) flow/common/write_spef.tcl \
		> $(ECO_BUILD)/fsi_top/spef_$*.log 2>&1

eco_top_corner_libs = $(filter-out %/fsi_part_$(1).lib,$(call fsi_top_CORNER_LIBS,$(1))) \
	$(abspath $(ECO_BUILD)/fsi_part)/fsi_part_$(1).lib

ECO_FILL_OUT = $(ECO_BUILD)/fill
$(ECO_BUILD)/fsi_top/final_filled.gds: $(ECO_BUILD)/fsi_top/final.gds $(FILL_OUT)/sealring.gds scripts/gds_fill.py
	mkdir -p $(ECO_FILL_OUT)
	python3 scripts/gds_fill.py fill $(ECO_BUILD)/fsi_top/final.gds $(ECO_FILL_OUT)/fsi_top_filled.gds --rules $(FILL_RULES) \
		--seal $(FILL_OUT)/sealring.gds --keepout $(FILL_KEEPOUT) --threads $(FILL_THREADS) \
		--summary $(ECO_FILL_OUT)/fsi_top_fill.json > $(ECO_FILL_OUT)/fsi_top_fill.log 2>&1 \
		|| { cat $(ECO_FILL_OUT)/fsi_top_fill.log; exit 1; }
	cat $(ECO_FILL_OUT)/fsi_top_fill.log
	mv $(ECO_FILL_OUT)/fsi_top_filled.gds $@

top-eco-route: $(foreach corner,slow typ fast,$(ECO_BUILD)/fsi_top/fsi_top_$(corner).spef)
top-eco: top-eco-route $(ECO_BUILD)/fsi_top/final_filled.gds

.PHONY: part-eco top-eco-route top-eco

# NETLIST DIFFERENCE
# The released and the ECO netlist may differ only by the new eco_ cells and the counter registers'
# D pins that they feed; the report lists every cell and net that differs.
ECO_REWIRED_fsi_part = ^u_part_control\.sample_count\[[0-9]+\]\$$[A-Z0-9_]+/D$$
ECO_REWIRED_fsi_top = ^u_(sweep_ctrl\.(sweeps|triggers_refused)|result_writer\.(unpaired|records_dropped))\[[0-9]+\]\$$[A-Z0-9_]+/D$$

eco-diff-%: build/%/final.v $(ECO_BUILD)/%/final.v
	python3 scripts/netlist_diff.py build/$*/final.v $(ECO_BUILD)/$*/final.v --module $* --added '^eco_' \
		--rewired '$(ECO_REWIRED_$*)' --report $(ECO_BUILD)/$*/netlist_diff.txt

eco-diff: eco-diff-fsi_part eco-diff-fsi_top

# OWN CHECKS ON THE ECO
# The release's checks again, on the patched sources and the ECO layouts, each into a folder of its own
ECO_XCHECK_FILES = $(KIT_MODELS) $(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(ECO_SRC)/rtl/part/*.sv)) \
	$(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv)) $(ECO_SRC)/tests/xcheck/reset_x_tb.sv
ECO_TRIGGER_FILES = $(KIT_MODELS) $(addprefix $(ECO_SRC)/,rtl/common/sync_cell.sv rtl/common/reset_sync.sv \
	rtl/common/clock_mux.sv rtl/common/clock_gate.sv rtl/top/clock_hub.sv tb/trigger_gate_tb.sv)

eco-xcheck: $(ECO_SRC_STAMP)
	$(MAKE) xcheck XCHECK_DIR=$(ECO_BUILD)/xcheck XCHECK_FILES="$(ECO_XCHECK_FILES)"

eco-trigger-latency: $(ECO_SRC_STAMP)
	$(MAKE) trigger-latency TRIGGER_DIR=$(ECO_BUILD)/trigger_gate TRIGGER_FILES="$(ECO_TRIGGER_FILES)"

eco-windows: $(ECO_BUILD)/fsi_top/final_filled.gds
	python3 scripts/gds_fill.py windows $< --rules $(FILL_RULES) --margin $(FILL_WINDOW_MARGIN) \
		--threads $(FILL_THREADS) --json $(ECO_FILL_OUT)/windows.json

eco-scan-shift: $(ECO_BUILD)/fsi_part/final.v $(ECO_BUILD)/fsi_top/final.v
	$(MAKE) scan-shift-part scan-shift-chip SCAN_BUILD=$(ECO_BUILD)/scan \
		SCAN_PART_NETLIST=$(ECO_BUILD)/fsi_part/final.v SCAN_TOP_NETLIST=$(ECO_BUILD)/fsi_top/final.v

eco-flat-timing: part-eco top-eco
	$(MAKE) flat-timing clock-report FLAT_PART_BUILD=$(ECO_BUILD)/fsi_part FLAT_TOP_BUILD=$(ECO_BUILD)/fsi_top \
		FLAT_DIR=$(ECO_BUILD)/flat

eco-idle-power: part-eco top-eco $(ECO_SRC_STAMP)
	$(MAKE) POWER_OUT=$(ECO_BUILD)/power eco-idle-power-runs

eco-idle-power-runs:
	$(call power_run,fsi_part_eco,workload)
	$(call power_run,fsi_part_eco,idle)
	python3 scripts/idle_power.py $(POWER_OUT)/fsi_part_eco_workload/report.json $(POWER_OUT)/fsi_part_eco_idle/report.json
	$(call power_run,fsi_top_eco,workload)
	$(call power_run,fsi_top_eco,idle)
	python3 scripts/idle_power.py $(POWER_OUT)/fsi_top_eco_workload/report.json $(POWER_OUT)/fsi_top_eco_idle/report.json \
		--block $(POWER_OUT)/fsi_part_eco_workload/report.json $(POWER_OUT)/fsi_part_eco_idle/report.json

ECO_CHECKS = eco-diff eco-xcheck eco-trigger-latency eco-windows eco-scan-shift equiv-part-eco equiv-top-eco \
	eco-flat-timing eco-idle-power

eco-checks: $(ECO_CHECKS)

.PHONY: eco-diff eco-xcheck eco-trigger-latency eco-windows eco-scan-shift eco-flat-timing eco-idle-power \
	eco-idle-power-runs eco-checks

# HAND-OFF OF RELEASE 1.1
# The same views as release 1.0's hand-off, from the ECO layouts
ECO_HANDOFF = build/handoff-1.1
ECO_PART_VIEWS_HANDOFF = $(ECO_BUILD)/fsi_part/fsi_part.lef \
	$(foreach corner,slow typ fast,$(ECO_BUILD)/fsi_part/fsi_part_$(corner).lib $(ECO_BUILD)/fsi_part/fsi_part_$(corner).spef) \
	constraints/fsi_part.func.sdc constraints/fsi_part.shift.sdc
ECO_TOP_VIEWS_HANDOFF = $(foreach corner,slow typ fast,$(ECO_BUILD)/fsi_top/fsi_top_$(corner).spef) \
	constraints/fsi_top.func.sdc constraints/fsi_top.shift.sdc constraints/fsi_chip.func.sdc

handoff-1.1: part-eco top-eco
	rm -rf $(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)/fsi_part $(ECO_HANDOFF)/fsi_top
	cp $(ECO_BUILD)/fsi_part/final.gds $(ECO_HANDOFF)/fsi_part/fsi_part.gds
	cp $(ECO_BUILD)/fsi_part/final.v $(ECO_HANDOFF)/fsi_part/fsi_part.v
	cp $(ECO_PART_VIEWS_HANDOFF) $(ECO_HANDOFF)/fsi_part/
	cp $(ECO_BUILD)/fsi_top/final_filled.gds $(ECO_HANDOFF)/fsi_top/fsi_top.gds
	cp $(ECO_BUILD)/fsi_top/final.v $(ECO_HANDOFF)/fsi_top/fsi_top.v
	cp $(ECO_TOP_VIEWS_HANDOFF) $(ECO_HANDOFF)/fsi_top/
	cd $(ECO_HANDOFF) && sha256sum fsi_part/* fsi_top/* > MANIFEST.sha256
	@echo "release 1.1 hand-off views in $(ECO_HANDOFF)"

# SIGN-OFF OF RELEASE 1.1
# The top's ECO run follows the release's top run, so that the two largest runs never overlap.
signoff-part-eco: part-eco $(ECO_SRC_STAMP) $(fsi_part_ECO_SYNTH_STAMP)
	$(SIGNOFF) run signoff/fsi_part_eco.toml --out $(SIGNOFF_OUT)/fsi_part_eco

signoff-top-eco: signoff-part-eco handoff-1.1 $(fsi_top_ECO_SYNTH_STAMP) | signoff-top
	$(SIGNOFF) run signoff/fsi_top_eco.toml --out $(SIGNOFF_OUT)/fsi_top_eco

.PHONY: handoff-1.1 signoff-part-eco signoff-top-eco

# PICTURE
# The ECO's cells over the released ones, without routing, and a zoom on the counter clears
doc/fsi_part_eco.png: $(fsi_part_ECO_STAMP) scripts/eco_picture.py
	IMAGE_LEFS="$(ECO_LEFS_fsi_part)" IMAGE_DEF=$(ECO_BUILD)/fsi_part/final.def IMAGE=$@ \
		IMAGE_ECO11='^eco_' IMAGE_ZOOM_CELLS='^eco_sample_(count_d|clear_(cell|buf))' IMAGE_ZOOM_SIZE=140 \
		IMAGE_ZOOM_TITLE="counter clears" IMAGE_ZOOM_LABELS='^eco_sample_clear_(write_miss_)?cell$$' \
		IMAGE_TITLE="fsi_part, release 1.1 ($(ECO_BUILD)/fsi_part/final.def)" python3 scripts/eco_picture.py
	convert $@ -colors 16 $@

eco-image: doc/fsi_part_eco.png

.PHONY: eco-image
