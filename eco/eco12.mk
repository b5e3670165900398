# RELEASE 1.2 ECO
# Both errata fixed on the routed release 1.1 databases: a sweep starts on the sweep_odd code, and
# sweep_start flushes the datapath, so that every accepted trigger arms at once. The 1.2 RTL is
# release 1.1's with eco/rtl12.patch on top, in a copy under build/eco12/src. Release 1.2's
# benches are committed files (tb/release12), which the 1.2 configurations read; the copy's tb/
# holds release 1.1's benches and nothing reads it for 1.2.
ECO12_BUILD = build/eco12
ECO12_SRC = $(ECO12_BUILD)/src
ECO12_PATCHES = eco/rtl12.patch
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

include eco/eco12_stage.mk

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
# of the quiet count and of the three ADC registers that a new sweep now overrides, the load of
# pt_valid that now reads it through the sweep_start gate, the loads of
# the start_frame enable, the start gate's A_N pin, and the scan inputs of the two released flops
# that the new flops now feed, and released pins that the repair put behind new buffers. The top has
# no edit, and its netlist and DEF must be release 1.1's.
ECO12_ADDED_fsi_part = ^(eco12_|u_part_control\.(arm_q|sweep_odd)\$$|u_adc_capture\.(u_sweep_odd_sync\.(stage1|q)|sweep_next)\$$)
ECO12_REWIRED_fsi_part = ^(u_(channel_serializer\.(remaining\[[01]\]|smp_valid)|hilbert_fir\.(in|diff|product|fir)_valid|hilbert_fir\.tree_valid\[1\]|cordic_vector\.(stage_valid\[[0-7]\]|cor_valid)|unwrap_decimate\.((step|phase|sum|pt)_valid|started\[[0-3]\])|part_control\.quiet_count\[[0-6]\])\$$[A-Z0-9_]+/D|u_adc_capture\.(first_pending|overflow|tag\[3\])\$$[A-Z0-9_]+/D|(_46916_/A1|rebuffer246[145]/A|rebuffer470/A)|u_adc_capture\.u_arm_sync\.stage1\$$[A-Z0-9_]+/SCD|u_part_control\.arm\$$[A-Z0-9_]+/SCD|_46615_/A_N)$$

eco12-diff-fsi_part: $(ECO_BUILD)/fsi_part/final.v $(ECO12_BUILD)/fsi_part/final.v
	python3 scripts/netlist_diff.py $(ECO_BUILD)/fsi_part/final.v $(ECO12_BUILD)/fsi_part/final.v --module fsi_part \
		--added '$(ECO12_ADDED_fsi_part)' --rewired '$(ECO12_REWIRED_fsi_part)' --buffered '^sg13g2_(buf|dlygate)' \
		--report $(ECO12_BUILD)/fsi_part/netlist_diff.txt

eco12-diff-fsi_top: $(ECO_BUILD)/fsi_top/final.v $(ECO12_BUILD)/fsi_top/final.v $(ECO12_BUILD)/fsi_top/final.def
	cmp $(ECO_BUILD)/fsi_top/final.v $(ECO12_BUILD)/fsi_top/final.v
	cmp $(ECO_BUILD)/fsi_top/final.def $(ECO12_BUILD)/fsi_top/final.def
	@echo "NETLIST DIFF PASS: the 1.2 top netlist and DEF are release 1.1's"

eco12-diff: eco12-diff-fsi_part eco12-diff-fsi_top

.PHONY: eco12-diff

# OWN CHECKS ON RELEASE 1.2
# The release's checks again, on the 1.2 sources and layouts, each into a folder of its own. The
# clock report lists the five new flops of each partition apart from the rest of their trees.
ECO12_XCHECK_FILES = $(KIT_MODELS) $(sort $(wildcard $(ECO12_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(ECO12_SRC)/rtl/part/*.sv)) \
	$(sort $(wildcard $(ECO12_SRC)/rtl/top/*.sv)) $(ECO12_SRC)/tests/xcheck/reset_x_tb.sv
ECO12_TRIGGER_FILES = $(KIT_MODELS) $(addprefix $(ECO12_SRC)/,rtl/common/sync_cell.sv rtl/common/reset_sync.sv \
	rtl/common/clock_mux.sv rtl/common/clock_gate.sv rtl/top/clock_hub.sv tb/trigger_gate_tb.sv)
ECO12_SINKS = u_part[0-3]/u_part_control\.(arm_q|sweep_odd)\x24 \
	u_part[0-3]/u_adc_capture\.(u_sweep_odd_sync\.(stage1|q)|sweep_next)\x24

eco12-xcheck: $(ECO12_SRC_STAMP)
	$(MAKE) xcheck XCHECK_DIR=$(ECO12_BUILD)/xcheck XCHECK_FILES="$(ECO12_XCHECK_FILES)"

eco12-trigger-latency: $(ECO12_SRC_STAMP)
	$(MAKE) trigger-latency TRIGGER_DIR=$(ECO12_BUILD)/trigger_gate TRIGGER_FILES="$(ECO12_TRIGGER_FILES)"

eco12-windows: $(ECO12_BUILD)/fsi_top/final_filled.gds
	python3 scripts/gds_fill.py windows $< --rules $(FILL_RULES) --margin $(FILL_WINDOW_MARGIN) \
		--threads $(FILL_THREADS) --json $(ECO12_FILL_OUT)/windows.json

eco12-scan-shift: $(ECO12_BUILD)/fsi_part/final.v $(ECO12_BUILD)/fsi_top/final.v
	$(MAKE) scan-shift-part scan-shift-chip SCAN_BUILD=$(ECO12_BUILD)/scan \
		SCAN_PART_NETLIST=$(ECO12_BUILD)/fsi_part/final.v SCAN_TOP_NETLIST=$(ECO12_BUILD)/fsi_top/final.v

eco12-flat-timing: part-eco12 top-eco12-route
	$(MAKE) flat-timing clock-report FLAT_PART_BUILD=$(ECO12_BUILD)/fsi_part FLAT_TOP_BUILD=$(ECO12_BUILD)/fsi_top \
		FLAT_DIR=$(ECO12_BUILD)/flat CLOCK_SINKS='$(ECO12_SINKS)'

eco12-idle-power: part-eco12 top-eco12 $(ECO12_SRC_STAMP)
	$(MAKE) POWER_OUT=$(ECO12_BUILD)/power eco12-idle-power-runs

eco12-idle-power-runs:
	$(call power_run,fsi_part_eco12,workload)
	$(call power_run,fsi_part_eco12,idle)
	python3 scripts/idle_power.py $(POWER_OUT)/fsi_part_eco12_workload/report.json $(POWER_OUT)/fsi_part_eco12_idle/report.json
	$(call power_run,fsi_top_eco12,workload)
	$(call power_run,fsi_top_eco12,idle)
	python3 scripts/idle_power.py $(POWER_OUT)/fsi_top_eco12_workload/report.json $(POWER_OUT)/fsi_top_eco12_idle/report.json \
		--block $(POWER_OUT)/fsi_part_eco12_workload/report.json $(POWER_OUT)/fsi_part_eco12_idle/report.json

# The errata runs must pass on 1.2 (tests/errata/errata.mk).
eco12-errata: $(ECO12_SRC_STAMP)
	$(MAKE) adc-sleep abort-restart ERRATA_RELEASE=1.2

ECO12_CHECKS = eco12-diff eco12-xcheck eco12-trigger-latency eco12-windows eco12-scan-shift equiv-part-eco12 \
	equiv-top-eco12 eco12-flat-timing eco12-idle-power eco12-errata

eco12-checks: $(ECO12_CHECKS)

.PHONY: eco12-xcheck eco12-trigger-latency eco12-windows eco12-scan-shift eco12-flat-timing eco12-idle-power \
	eco12-idle-power-runs eco12-errata eco12-checks

# HAND-OFF OF RELEASE 1.2
# The same views as the earlier hand-offs, from the 1.2 layouts. The top's parasitics are
# extracted again, although its layout is release 1.1's, because its netlist names the 1.2 views.
ECO12_HANDOFF = build/handoff-1.2
ECO12_PART_VIEWS_HANDOFF = $(ECO12_BUILD)/fsi_part/fsi_part.lef \
	$(foreach corner,slow typ fast,$(ECO12_BUILD)/fsi_part/fsi_part_$(corner).lib $(ECO12_BUILD)/fsi_part/fsi_part_$(corner).spef) \
	constraints/fsi_part.func.sdc constraints/fsi_part.shift.sdc
ECO12_TOP_VIEWS_HANDOFF = $(foreach corner,slow typ fast,$(ECO12_BUILD)/fsi_top/fsi_top_$(corner).spef) \
	constraints/fsi_top.func.sdc constraints/fsi_top.shift.sdc constraints/fsi_chip.func.sdc

handoff-1.2: part-eco12 top-eco12
	rm -rf $(ECO12_HANDOFF)
	mkdir -p $(ECO12_HANDOFF)/fsi_part $(ECO12_HANDOFF)/fsi_top
	cp $(ECO12_BUILD)/fsi_part/final.gds $(ECO12_HANDOFF)/fsi_part/fsi_part.gds
	cp $(ECO12_BUILD)/fsi_part/final.v $(ECO12_HANDOFF)/fsi_part/fsi_part.v
	cp $(ECO12_PART_VIEWS_HANDOFF) $(ECO12_HANDOFF)/fsi_part/
	cp $(ECO12_BUILD)/fsi_top/final_filled.gds $(ECO12_HANDOFF)/fsi_top/fsi_top.gds
	cp $(ECO12_BUILD)/fsi_top/final.v $(ECO12_HANDOFF)/fsi_top/fsi_top.v
	cp $(ECO12_TOP_VIEWS_HANDOFF) $(ECO12_HANDOFF)/fsi_top/
	cd $(ECO12_HANDOFF) && sha256sum fsi_part/* fsi_top/* > MANIFEST.sha256
	@echo "release 1.2 hand-off views in $(ECO12_HANDOFF)"

# SIGN-OFF OF RELEASE 1.2
signoff-part-eco12: part-eco12 $(ECO12_SRC_STAMP) $(fsi_part_ECO12_SYNTH_STAMP)
	$(SIGNOFF) run signoff/fsi_part_eco12.toml --out $(SIGNOFF_OUT)/fsi_part_eco12

signoff-top-eco12: signoff-part-eco12 handoff-1.2 $(fsi_top_ECO12_SYNTH_STAMP)
	$(SIGNOFF) run signoff/fsi_top_eco12.toml --out $(SIGNOFF_OUT)/fsi_top_eco12

.PHONY: handoff-1.2 signoff-part-eco12 signoff-top-eco12

# PICTURES
# Release 1.1's ECO cells and release 1.2's in two colours over the released cells, without routing.
# The partition's zoom is the new synchronizer beside u_arm_sync, the top's its own 1.1 edit.
ECO12_IMAGE_FLOPS = ^(u_part_control\.(arm_q|sweep_odd)|u_adc_capture\.(u_sweep_odd_sync\.(stage1|q)|sweep_next))\$$
ECO12_IMAGE_NAMED = ^(u_part_control\.(arm_q|sweep_odd)|u_adc_capture\.(u_(arm|sweep_odd)_sync\.(stage1|q)|sweep_next))\$$

doc/fsi_part_eco12.png: $(fsi_part_ECO12_STAMP) scripts/eco_picture.py
	IMAGE_LEFS="$(ECO12_LEFS_fsi_part)" IMAGE_DEF=$(ECO12_BUILD)/fsi_part/final.def IMAGE=$@ \
		IMAGE_ECO11='^eco_' IMAGE_ECO12='$(ECO12_ADDED_fsi_part)' IMAGE_ZOOM_CELLS='$(ECO12_IMAGE_FLOPS)' \
		IMAGE_ZOOM_SIZE=110 IMAGE_ZOOM_TITLE="new flops and synchronizer" IMAGE_ZOOM_LABELS='$(ECO12_IMAGE_NAMED)' \
		IMAGE_TITLE="fsi_part, release 1.2 ($(ECO12_BUILD)/fsi_part/final.def)" python3 scripts/eco_picture.py
	convert $@ -colors 16 $@

doc/fsi_top_eco12.png: $(fsi_top_ECO12_STAMP) $(ECO12_BUILD)/fsi_part/fsi_part.lef scripts/eco_picture.py
	IMAGE_LEFS="$(ECO12_LEFS_fsi_top)" IMAGE_DEF=$(ECO12_BUILD)/fsi_top/final.def IMAGE=$@ IMAGE_HEIGHT=1000 \
		IMAGE_ECO11='^eco_' IMAGE_ZOOM_CELLS='^eco_' IMAGE_ZOOM_SIZE="200 360" IMAGE_ZOOM_TITLE="release 1.1 edit" \
		IMAGE_BLOCK_LABELS='^u_part[0-3]$$' \
		IMAGE_TITLE="fsi_top, release 1.2 ($(ECO12_BUILD)/fsi_top/final.def), no 1.2 cell of its own" \
		python3 scripts/eco_picture.py
	convert $@ -colors 16 $@

eco12-image: doc/fsi_part_eco12.png doc/fsi_top_eco12.png

.PHONY: eco12-image

# BENCHES AT THE GRADE'S PERIOD
# Release 1.2's benches on its sources with the core clock at the faster grade's period, from
# copies of the 1.2 configurations that differ only in that period. Only design and bench run.
GRADE_PERIOD = 6.0
GRADE_BENCH_OUT = build/grade/benches

eco12-bench-grade: $(ECO12_SRC_STAMP)
	rm -rf $(GRADE_BENCH_OUT)
	for level in fsi_part_eco12 fsi_top_eco12; do \
		python3 scripts/period_config.py signoff/$$level.toml $(GRADE_BENCH_OUT)/config --period $(GRADE_PERIOD) \
			|| exit 1; \
		$(SIGNOFF) run $(GRADE_BENCH_OUT)/config/$$level.toml --only design,bench --out $(GRADE_BENCH_OUT)/$$level \
			|| exit 1; \
	done

.PHONY: eco12-bench-grade
