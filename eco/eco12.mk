# RELEASE 1.2 ECO
# Both errata fixed on the routed release 1.1 databases: a sweep starts on the sweep_odd code, and
# sweep_start flushes the datapath, so that every accepted trigger arms at once. The 1.2 sources
# are release 1.1's with the 1.2 patches on top, in a copy under build/eco12/src.
ECO12_BUILD = build/eco12
ECO12_SRC = $(ECO12_BUILD)/src
ECO12_PATCHES = eco/rtl12.patch $(wildcard eco/tb_part12.patch eco/tb_chip12.patch)
ECO12_SRC_STAMP := $(ECO12_BUILD)/.src-$(call content_hash,$(ECO_PATCHES) $(ECO12_PATCHES) $(ECO_SOURCES))

$(ECO12_SRC_STAMP): $(ECO_PATCHES) $(ECO12_PATCHES)
	rm -rf $(ECO12_SRC) $(ECO12_BUILD)/.src-*
	mkdir -p $(ECO12_SRC)
	cp -r rtl tb tests $(ECO12_SRC)/
	cd $(ECO12_SRC) && for patch in $(abspath $(ECO_PATCHES) $(ECO12_PATCHES)); do \
		patch -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

eco12-src: $(ECO12_SRC_STAMP)

.PHONY: eco12-src

# PATCHED RTL
# The 1.2 netlists are proved against these, and sign-off's equiv reads them as the resynthesized RTL.
fsi_part_eco12_RTL = $(addprefix $(ECO12_SRC)/,$(fsi_part_RTL))
fsi_top_eco12_RTL = $(addprefix $(ECO12_SRC)/,$(fsi_top_RTL))

# $(call eco12_synth_rules,level)
define eco12_synth_rules
$(1)_ECO12_SYNTH_STAMP := $(ECO12_BUILD)/$(1)/.synth-$$(call content_hash,$$($(1)_SDC) tools/synth.tcl tools/tools.mk)-$$(notdir $$(ECO12_SRC_STAMP))

$$($(1)_ECO12_SYNTH_STAMP): $$(ECO12_SRC_STAMP)
	mkdir -p $(ECO12_BUILD)/$(1)
	rm -f $(ECO12_BUILD)/$(1)/.synth-*
	$$(call synth_run,$$($(1)_TOP),$$($(1)_eco12_RTL),$$($(1)_MACROS),$$($(1)_BLACKBOXES),$$($(1)_SDC),$(ECO12_BUILD)/$(1)/synth.v,$$($(1)_LIBS))
	touch $$@
endef

$(eval $(call eco12_synth_rules,fsi_part))
$(eval $(call eco12_synth_rules,fsi_top))

part-eco12-synth: $(fsi_part_ECO12_SYNTH_STAMP)
top-eco12-synth: $(fsi_top_ECO12_SYNTH_STAMP)

.PHONY: part-eco12-synth top-eco12-synth

# ECO STAGES
# Each level's 1.2 script runs on that level's routed release 1.1 database and writes its database,
# DEF, netlist, GDS and report into the level's folder under build/eco12.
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
$(1)_ECO12_STAMP := $(ECO12_BUILD)/$(1)/.eco-$$(call content_hash,eco/$(1)_eco12.tcl $$(ECO12_SCRIPTS) eco/eco12.mk eco/eco.mk)-$$(notdir $$($(1)_ECO_STAMP))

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

# PARTITION VIEWS
# As for release 1.1, one corner a session. The abstract must stay the released one.
eco12_part_view = VIEW_LEFS="$(PLATFORM_LEFS) $(foreach macro,$(fsi_part_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)" \
	CORNER_LIBS="$(call fsi_part_CORNER_LIBS,$(1))" STAGE_DEF=$(abspath $(ECO12_BUILD)/fsi_part/final.def) \
	SIGNOFF_SDC=$(abspath $(fsi_part_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(abspath $(ECO12_BUILD)/fsi_part) \
	VIEW_NAME=fsi_part_$(1) VIEW_LIB=$(abspath $(ECO12_BUILD)/fsi_part/fsi_part_$(1).lib) WRITE_LEF=$(2) \
	openroad -exit -no_init -no_splash -threads $(PNR_THREADS) flow/common/write_views.tcl \
	> $(ECO12_BUILD)/fsi_part/views_$(1).log 2>&1

$(ECO12_BUILD)/fsi_part/fsi_part.lef: $(fsi_part_ECO12_STAMP) $(ECO_BUILD)/fsi_part/fsi_part.lef
	$(call eco12_part_view,slow,1)
	$(call eco12_part_view,typ,0)
	$(call eco12_part_view,fast,0)
	cmp $(ECO_BUILD)/fsi_part/fsi_part.lef $@ || { echo "eco12: the partition's abstract differs from release 1.1's" >&2; rm -f $@; exit 1; }

part-eco12: $(ECO12_BUILD)/fsi_part/fsi_part.lef

# TOP PARASITICS AND FILL
# The top's layout is release 1.1's, so its SPEF reads the same LEFs; the partition's GDS in the
# merged top is the 1.2 one, so the fill is made again.
$(ECO12_BUILD)/fsi_top/fsi_top_%.spef: $(fsi_top_ECO12_STAMP)
	SPEF_LEFS="$(TOP_LEFS)" CORNER_LIBS="$(call eco12_top_corner_libs,$*)" STAGE_DEF=$(abspath $(ECO12_BUILD)/fsi_top/final.def) \
		PLATFORM_DIR=$(PLATFORM_DIR) SPEF=$(abspath $@) \
		openroad -exit -no_init -no_splash -threads $(PNR_THREADS) flow/common/write_spef.tcl \
		> $(ECO12_BUILD)/fsi_top/spef_$*.log 2>&1

eco12_top_corner_libs = $(filter-out %/fsi_part_$(1).lib,$(call fsi_top_CORNER_LIBS,$(1))) \
	$(abspath $(ECO12_BUILD)/fsi_part)/fsi_part_$(1).lib

ECO12_FILL_OUT = $(ECO12_BUILD)/fill
$(ECO12_BUILD)/fsi_top/final_filled.gds: $(ECO12_BUILD)/fsi_top/final.gds $(FILL_OUT)/sealring.gds scripts/gds_fill.py
	mkdir -p $(ECO12_FILL_OUT)
	python3 scripts/gds_fill.py fill $(ECO12_BUILD)/fsi_top/final.gds $(ECO12_FILL_OUT)/fsi_top_filled.gds --rules $(FILL_RULES) \
		--seal $(FILL_OUT)/sealring.gds --keepout $(FILL_KEEPOUT) --threads $(FILL_THREADS) \
		--summary $(ECO12_FILL_OUT)/fsi_top_fill.json > $(ECO12_FILL_OUT)/fsi_top_fill.log 2>&1 \
		|| { cat $(ECO12_FILL_OUT)/fsi_top_fill.log; exit 1; }
	cat $(ECO12_FILL_OUT)/fsi_top_fill.log
	mv $(ECO12_FILL_OUT)/fsi_top_filled.gds $@

top-eco12-route: $(foreach corner,slow typ fast,$(ECO12_BUILD)/fsi_top/fsi_top_$(corner).spef)
top-eco12: top-eco12-route $(ECO12_BUILD)/fsi_top/final_filled.gds

.PHONY: part-eco12 top-eco12-route top-eco12

# NETLIST DIFFERENCE
# Against release 1.1: the new eco12_ cells and registers, the D pins of the flushed valid flags,
# of the quiet count and of the three ADC registers that a new sweep now overrides, the loads of
# the start_frame enable, the start gate's A_N pin, and the scan inputs of the two released flops
# that the new flops now feed, and released pins that the repair put behind new buffers. The top has
# no edit, and its netlist must be release 1.1's.
ECO12_ADDED_fsi_part = ^(eco12_|u_part_control\.(arm_q|sweep_odd)\$$|u_adc_capture\.(u_sweep_odd_sync\.(stage1|q)|sweep_next)\$$)
ECO12_REWIRED_fsi_part = ^(u_(channel_serializer\.(remaining\[[01]\]|smp_valid)|hilbert_fir\.(in|diff|product|fir)_valid|hilbert_fir\.tree_valid\[1\]|cordic_vector\.(stage_valid\[[0-7]\]|cor_valid)|unwrap_decimate\.((step|phase|sum|pt)_valid|started\[[0-3]\])|part_control\.quiet_count\[[0-6]\])\$$[A-Z0-9_]+/D|u_adc_capture\.(first_pending|overflow|tag\[3\])\$$[A-Z0-9_]+/D|(_46916_/A1|rebuffer246[145]/A)|u_adc_capture\.u_arm_sync\.stage1\$$[A-Z0-9_]+/SCD|u_part_control\.arm\$$[A-Z0-9_]+/SCD|_46615_/A_N)$$

eco12-diff-fsi_part: $(ECO_BUILD)/fsi_part/final.v $(ECO12_BUILD)/fsi_part/final.v
	python3 scripts/netlist_diff.py $(ECO_BUILD)/fsi_part/final.v $(ECO12_BUILD)/fsi_part/final.v --module fsi_part \
		--added '$(ECO12_ADDED_fsi_part)' --rewired '$(ECO12_REWIRED_fsi_part)' --buffered '^sg13g2_(buf|dlygate)' \
		--report $(ECO12_BUILD)/fsi_part/netlist_diff.txt

eco12-diff-fsi_top: $(ECO_BUILD)/fsi_top/final.v $(ECO12_BUILD)/fsi_top/final.v
	cmp $^ && echo "NETLIST DIFF PASS: the 1.2 top netlist is release 1.1's"

eco12-diff: eco12-diff-fsi_part eco12-diff-fsi_top

.PHONY: eco12-diff
