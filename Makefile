include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM = ihp-sg13g2
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# LEVELS
fsi_part_TOP = fsi_part
fsi_part_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/part/*.sv))
fsi_part_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist
fsi_part_BLACKBOXES =
fsi_part_LIBS =
fsi_part_SDC = constraints/fsi_part.func.sdc
fsi_part_FLOW_SDC = flow/fsi_part/flow.sdc

fsi_top_TOP = fsi_top
fsi_top_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/part/fsi_part.sv
fsi_top_MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
fsi_top_BLACKBOXES = fsi_part
fsi_top_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
fsi_top_SDC = constraints/fsi_top.func.sdc
fsi_top_FLOW_SDC = flow/fsi_top/flow.sdc

# A stage is named by the hash of its inputs' names and contents, so it runs again only when
# one of them changes, whatever the file dates say.
content_hash = $(shell { echo '$(sort $(1))'; cat $(sort $(1)) 2>/dev/null; } | sha256sum | cut -c1-16)

PLACE_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
	3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

# $(call stock_flow,level,targets) takes the stock flow on from our own netlist, in the level's folder.
# The stock flow runs one stage at a time (-j1): its stages write several files in one recipe,
# and under a parallel make it looks for a rule for the second file and stops.
stock_flow = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	WORK_HOME=$(abspath build/$(1)) NUM_CORES=$(PNR_THREADS) OPENROAD_EXE=$(PNR_EXE) $(PNR_FLOW_SETTINGS) $($(1)_PNR_SETTINGS) \
	-o $($(1)_RESULTS)/1_2_yosys.v -o $($(1)_RESULTS)/1_2_yosys.sdc $(2)

# The shared scripts that the layout stages source; those that only report or write views are
# left out, so that editing them does not redo a layout.
LAYOUT_SCRIPTS = flow/common/scan_swap.tcl flow/common/scan_stitch.tcl flow/common/cts_repair.tcl

# $(call level_rules,level)
define level_rules
$(1)_BUILD = build/$(1)
$(1)_RESULTS = $(abspath build/$(1))/results/$(PLATFORM)/$(1)/base
$(1)_SYNTH_STAMP := build/$(1)/.synth-$$(call content_hash,$$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl tools/tools.mk)
$(1)_PLACE_STAMP := build/$(1)/.place-$$(call content_hash,$$(wildcard flow/$(1)/*.tcl flow/$(1)/*.sdc) \
	flow/$(1)/config.mk $$(LAYOUT_SCRIPTS) \
	$$(wildcard constraints/$(1).*.sdc) tools/tools.mk tools/route_repair.tcl)-$$(notdir $$($(1)_SYNTH_STAMP))

$$($(1)_SYNTH_STAMP):
	mkdir -p $$($(1)_BUILD)
	rm -f $$($(1)_BUILD)/.synth-*
	$$(call synth_run,$$($(1)_TOP),$$($(1)_RTL),$$($(1)_MACROS),$$($(1)_BLACKBOXES),$$($(1)_SDC),$$($(1)_BUILD)/synth.v,$$($(1)_LIBS))
	touch $$@

$$($(1)_PLACE_STAMP): $$($(1)_SYNTH_STAMP)
	rm -f $$($(1)_BUILD)/.place-*
	rm -rf $$($(1)_BUILD)/results $$($(1)_BUILD)/logs $$($(1)_BUILD)/reports $$($(1)_BUILD)/objects
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_BUILD)/synth.v $$($(1)_RESULTS)/1_2_yosys.v
	echo "source $$(abspath $$($(1)_FLOW_SDC))" > $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(call stock_flow,$(1),place)
	for stage in $$(PLACE_STAGES); do \
		STAGE_ODB=$$($(1)_RESULTS)/$$$$stage.odb STAGE_DEF=$$($(1)_RESULTS)/$$$$stage.def \
		$$(call pnr_script,flow/common/write_def.tcl) > $$($(1)_BUILD)/logs/def_$$$$stage.log 2>&1 || exit 1; \
	done
	cp $$($(1)_RESULTS)/3_5_place_dp.def $$($(1)_BUILD)/placed.def
	SLOW_LIBS="$$(SLOW_CELLS) $$($(1)_LIBS) $$(foreach macro,$$($(1)_MACROS),$$(SRAM_VIEWS)/lib/$$(macro)_slow_1p08V_125C.lib)" \
		STAGE_ODB=$$($(1)_RESULTS)/3_5_place_dp.odb SIGNOFF_SDC=$$(abspath $$($(1)_SDC)) PLATFORM_DIR=$$(PLATFORM_DIR) \
		$$(call pnr_script,flow/common/report_placed.tcl) > $$($(1)_BUILD)/placed_timing.rpt 2>&1
	touch $$@
endef

$(eval $(call level_rules,fsi_part))
$(eval $(call level_rules,fsi_top))

# CLOCK TREE, ROUTING AND GDS
# Each stage goes on from the one before in the same results folder. The placement stamp's hash
# covers every flow script and constraint, so the later stamps only carry its name on.
CELL_CORNER_slow = slow_1p08V_125C
CELL_CORNER_fast = fast_1p32V_m40C
CELL_CORNER_typ = typ_1p20V_25C
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_fast = fast_1p32V_m55C
SRAM_CORNER_typ = typ_1p20V_25C
IO_CORNER_slow = slow_1p08V_3p0V_125C
IO_CORNER_fast = fast_1p32V_3p6V_m40C
IO_CORNER_typ = typ_1p2V_3p3V_25C
CELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib
IO_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$(1).lib

# Every view that a level reads at one corner
fsi_part_CORNER_LIBS = $(call CELL_LIB,$(CELL_CORNER_$(1))) \
	$(foreach macro,$(fsi_part_MACROS),$(SRAM_VIEWS)/lib/$(macro)_$(SRAM_CORNER_$(1)).lib)
fsi_top_CORNER_LIBS = $(call CELL_LIB,$(CELL_CORNER_$(1))) $(call IO_LIB,$(IO_CORNER_$(1))) \
	$(foreach macro,$(fsi_top_MACROS),$(SRAM_VIEWS)/lib/$(macro)_$(SRAM_CORNER_$(1)).lib) \
	$(abspath build/fsi_part)/fsi_part_$(1).lib

# $(call stage_report,level,stage,mode,corner,parasitics): one mode at one corner, in a session of its own
stage_report = CORNER_LIBS="$(call $(1)_CORNER_LIBS,$(4))" \
	STAGE_ODB=$($(1)_RESULTS)/$(2).odb MODE_SDC=$(abspath constraints/$(1).$(3).sdc) \
	PARASITICS=$(5) PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_OPTIONS="$($(1)_EXTRACT_OPTIONS)" \
	$(call pnr_script,flow/common/report_stage.tcl) > build/$(1)/$(2)_$(3)_$(4).rpt 2>&1
stage_reports = $(foreach mode,func shift,$(foreach corner,slow fast,$(call stage_report,$(1),$(2),$(mode),$(corner),$(3)) &&)) true

# $(call layout_rules,level)
define layout_rules
$(1)_CTS_STAMP := $$(subst /.place-,/.cts-,$$($(1)_PLACE_STAMP))
$(1)_ROUTE_STAMP := $$(subst /.place-,/.route-,$$($(1)_PLACE_STAMP))
$(1)_GDS_STAMP := $$(subst /.place-,/.gds-,$$($(1)_PLACE_STAMP))
$(1)_REPORTS = $$(abspath build/$(1))/reports/$$(PLATFORM)/$(1)/base

$$($(1)_CTS_STAMP): $$($(1)_PLACE_STAMP)
	rm -f build/$(1)/.cts-* build/$(1)/.route-* build/$(1)/.gds-*
	$$(call stock_flow,$(1),clean_cts cts)
	STAGE_ODB=$$($(1)_RESULTS)/4_cts.odb STAGE_DEF=$$($(1)_RESULTS)/4_cts.def \
		$$(call pnr_script,flow/common/write_def.tcl) > build/$(1)/logs/def_4_cts.log 2>&1
	$$(call stage_reports,$(1),4_cts,placement)
	touch $$@

# Global routing stops the run where it leaves overflow, before any detailed routing is spent.
# Violations left after the detailed router's last iteration stop the run too.
$$($(1)_ROUTE_STAMP): $$($(1)_CTS_STAMP)
	rm -f build/$(1)/.route-* build/$(1)/.gds-*
	$$(call stock_flow,$(1),clean_route grt)
	$$(call stage_reports,$(1),5_1_grt,global_routing)
	$$(call stock_flow,$(1),route)
	test ! -s $$($(1)_REPORTS)/5_route_drc.rpt
	$$(call stage_reports,$(1),5_route,extracted)
	touch $$@

# The sign-off files: the router's own DEF of the final database, the flow's GDS and netlist,
# and the extracted parasitics of each corner
$$($(1)_GDS_STAMP): $$($(1)_ROUTE_STAMP)
	rm -f build/$(1)/.gds-*
	$$(call stock_flow,$(1),clean_finish finish $$($(1)_FINISH_SETTINGS))
	STAGE_ODB=$$($(1)_RESULTS)/6_final.odb STAGE_DEF=$$(abspath build/$(1)/final.def) \
		$$(call pnr_script,flow/common/write_def.tcl) > build/$(1)/logs/def_6_final.log 2>&1
	cp $$($(1)_RESULTS)/6_final.gds build/$(1)/final.gds
	cp $$($(1)_RESULTS)/6_final.v build/$(1)/final.v
	touch $$@

# The files that the stamp's recipe copies, for the rules that name them
build/$(1)/final.gds build/$(1)/final.v build/$(1)/final.def: $$($(1)_GDS_STAMP) ;
endef

$(eval $(call layout_rules,fsi_part))
$(eval $(call layout_rules,fsi_top))

# TARGETS
part-synth: $(fsi_part_SYNTH_STAMP)
part-place: $(fsi_part_PLACE_STAMP)
part-cts: $(fsi_part_CTS_STAMP)
part-route: $(fsi_part_ROUTE_STAMP)
part-gds: $(fsi_part_GDS_STAMP) build/fsi_part/fsi_part.lef
top-synth: $(fsi_top_SYNTH_STAMP)
top-place: $(fsi_top_PLACE_STAMP)
top-cts: $(fsi_top_CTS_STAMP)
top-route: $(fsi_top_ROUTE_STAMP)
top-gds: $(fsi_top_GDS_STAMP) build/fsi_top/fsi_top_slow.spef build/fsi_top/fsi_top_typ.spef build/fsi_top/fsi_top_fast.spef

# The placed partition, drawn by OpenROAD from the router's DEF
doc/fsi_part_placed.png: $(fsi_part_PLACE_STAMP)
	python3 flow/common/def_fixed_vias.py build/fsi_part/placed.def build/fsi_part/placed_image.def
	PART_DEF=$(abspath build/fsi_part/placed_image.def) IMAGE=$(abspath $@) \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/common/placed_image.tcl > build/fsi_part/image.log 2>&1
	convert $@ -colors 16 $@

# The routed partition from its final DEF
doc/fsi_part_routed.png: $(fsi_part_GDS_STAMP)
	IMAGE_LEFS="$(PLATFORM_LEFS) $(foreach macro,$(fsi_part_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)" \
		IMAGE_DEF=$(abspath build/fsi_part/final.def) IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash flow/common/routed_image.tcl > build/fsi_part/routed_image.log 2>&1
	convert $@ -colors 16 $@

part-image: doc/fsi_part_placed.png doc/fsi_part_routed.png

.PHONY: part-image

# PARTITION VIEWS
# Each corner's timing view is written in a session of its own: with several corners loaded,
# every view would get the slow clock-to-output and hide hold misses at the top. The router's
# own extraction and timer read the routed partition 0.31 ns slower than sign-off does
# (runs/fsi_top_route.rst), so the views that the top is timed by come from OpenROAD's, as
# sign-off's figures do.
PLATFORM_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
part_view = VIEW_LEFS="$(PLATFORM_LEFS) $(foreach macro,$(fsi_part_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)" \
	CORNER_LIBS="$(call fsi_part_CORNER_LIBS,$(1))" STAGE_DEF=$(abspath build/fsi_part/final.def) \
	SIGNOFF_SDC=$(abspath $(fsi_part_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(abspath build/fsi_part) \
	VIEW_NAME=fsi_part_$(1) VIEW_LIB=$(abspath build/fsi_part/fsi_part_$(1).lib) WRITE_LEF=$(2) \
	openroad -exit -no_init -no_splash -threads $(PNR_THREADS) flow/common/write_views.tcl \
	> build/fsi_part/views_$(1).log 2>&1

build/fsi_part/fsi_part.lef: $(fsi_part_GDS_STAMP)
	$(call part_view,slow,1)
	$(call part_view,typ,0)
	$(call part_view,fast,0)

part-views: build/fsi_part/fsi_part.lef

part-check: $(fsi_part_PLACE_STAMP)
	python3 scripts/check_floorplan.py --def build/fsi_part/placed.def --config flow/fsi_part/config.mk

.PHONY: part-synth part-place part-cts part-route part-gds part-views top-synth top-place top-cts top-route top-gds part-check

include flow/fsi_top/top.mk
include tests/scan/scan.mk
include flow/chip/chip.mk
include scripts/power.mk
include scripts/fill.mk
include tests/unit/unit.mk
include flow/grade/grade.mk
include scripts/grade_power.mk
include tools/equiv.mk

# FOUR-STATE RESET CHECK
# Only the testbench's PASS line passes the target, so that a run which stops early without an
# error is not taken for a pass.
KIT_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
	sg13g2_stdcell/verilog/sg13g2_udp.v \
	sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	sg13g2_io/verilog/sg13g2_io.v)
XCHECK_FILES = $(KIT_MODELS) $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/part/*.sv)) \
	$(sort $(wildcard rtl/top/*.sv)) tests/xcheck/reset_x_tb.sv
XCHECK_ARGS =
XCHECK_DIR = build/xcheck/run

xcheck:
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)
	@for file in $(abspath $(XCHECK_FILES)); do \
		test -f $$file || { echo "xcheck: $$file is missing" >&2; exit 1; }; \
		echo $$file; \
	done > $(XCHECK_DIR)/files.f
	cd $(XCHECK_DIR) && $(call sim_files,files.f,reset_x_tb,4,$(XCHECK_ARGS)) > sim.log 2>&1 || { cat sim.log; exit 1; }
	cat $(XCHECK_DIR)/sim.log
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/sim.log

.PHONY: xcheck

# TRIGGER LATENCY
# The clock hub's own bench times the sweep trigger from its pad to the first edge of every gated
# branch, at 64 phases, against the limit of 5 core cycles. Only its PASS line passes the target.
TRIGGER_FILES = $(KIT_MODELS) rtl/common/sync_cell.sv rtl/common/reset_sync.sv rtl/common/clock_mux.sv \
	rtl/common/clock_gate.sv rtl/top/clock_hub.sv tb/trigger_gate_tb.sv

TRIGGER_DIR = build/trigger_gate

trigger-latency:
	rm -rf $(TRIGGER_DIR)
	mkdir -p $(TRIGGER_DIR)
	@for file in $(abspath $(TRIGGER_FILES)); do \
		test -f $$file || { echo "trigger-latency: $$file is missing" >&2; exit 1; }; \
		echo $$file; \
	done > $(TRIGGER_DIR)/files.f
	cd $(TRIGGER_DIR) && $(call sim_files,files.f,trigger_gate_tb,4,) > sim.log 2>&1 || { cat sim.log; exit 1; }
	grep '^trigger:' $(TRIGGER_DIR)/sim.log
	grep -q '^BENCH PASS' $(TRIGGER_DIR)/sim.log

.PHONY: trigger-latency

# CHIP BENCH RUNS OUTSIDE SIGN-OFF
# The chip bench's gate_arming run (FORCE_GATE set just after an accepted trigger, then released
# between sweeps or on the next trigger's enable edge) is too long for sign-off's twelve runs and
# their time budget, so it runs here in the simulator. Only its PASS line passes the target.
CHIP_RUN_FILES = $(KIT_MODELS) $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/part/*.sv)) \
	$(sort $(wildcard rtl/top/*.sv)) tb/fsi_tb_pkg.sv tb/adc_source.sv tb/ring_host.sv tb/fsi_tb.sv
CHIP_RUN_DIR = build/chip_runs

gate-arming:
	rm -rf $(CHIP_RUN_DIR)/gate_arming
	mkdir -p $(CHIP_RUN_DIR)/gate_arming
	@for file in $(abspath $(CHIP_RUN_FILES)); do \
		test -f $$file || { echo "gate-arming: $$file is missing" >&2; exit 1; }; \
		echo $$file; \
	done > $(CHIP_RUN_DIR)/gate_arming/files.f
	ln -s $(abspath tests) $(CHIP_RUN_DIR)/gate_arming/tests
	cd $(CHIP_RUN_DIR)/gate_arming && $(call sim_files,files.f,fsi_tb,4,+test=gate_arming) > sim.log 2>&1 \
		|| { tail -20 sim.log; exit 1; }
	grep '^gate:' $(CHIP_RUN_DIR)/gate_arming/sim.log
	test "$$(tail -n 1 $(CHIP_RUN_DIR)/gate_arming/sim.log)" = "BENCH PASS"

.PHONY: gate-arming

# HAND-OFF VIEWS
# What chip integration takes: each level's GDS, netlist, parasitics for every corner and
# constraints for both modes, and the partition's abstract and timing views, under the names
# that the integration notes give.
HANDOFF = build/handoff-1.5
PART_VIEWS_HANDOFF = build/fsi_part/fsi_part.lef \
	$(foreach corner,slow typ fast,build/fsi_part/fsi_part_$(corner).lib build/fsi_part/fsi_part_$(corner).spef) \
	constraints/fsi_part.func.sdc constraints/fsi_part.shift.sdc
TOP_VIEWS_HANDOFF = $(foreach corner,slow typ fast,build/fsi_top/fsi_top_$(corner).spef) \
	constraints/fsi_top.func.sdc constraints/fsi_top.shift.sdc constraints/fsi_chip.func.sdc

handoff: part-views top-gds $(TOP_SIGNOFF_GDS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/fsi_part $(HANDOFF)/fsi_top
	cp build/fsi_part/final.gds $(HANDOFF)/fsi_part/fsi_part.gds
	cp build/fsi_part/final.v $(HANDOFF)/fsi_part/fsi_part.v
	cp $(PART_VIEWS_HANDOFF) $(HANDOFF)/fsi_part/
	cp $(TOP_SIGNOFF_GDS) $(HANDOFF)/fsi_top/fsi_top.gds
	cp build/fsi_top/final.v $(HANDOFF)/fsi_top/fsi_top.v
	cp $(TOP_VIEWS_HANDOFF) $(HANDOFF)/fsi_top/
	cd $(HANDOFF) && sha256sum fsi_part/* fsi_top/* > MANIFEST.sha256
	@echo "hand-off views in $(HANDOFF)"

# SIGN-OFF
# Every level rebuilt from its sources, the sign-off command on the partition and then on the
# top, and the project's own checks on the same files. Each step fails the target on its own.
SIGNOFF_OUT = build/signoff

signoff-part: part-views
	$(SIGNOFF) run signoff/fsi_part.toml --out $(SIGNOFF_OUT)/fsi_part

# The top's levels check reads the partition's finished run.
signoff-top: signoff-part handoff
	$(SIGNOFF) run signoff/fsi_top.toml --out $(SIGNOFF_OUT)/fsi_top

RELEASE_CHECKS = xcheck trigger-latency top-windows top-antenna top-wide-spacing scan-shift-part scan-shift-chip equiv-part \
	equiv-top flat-timing clock-report idle-power

# The own checks start once the partition is signed off and both levels are built, and run
# beside the top's sign-off.
signoff:
	$(MAKE) -j3 signoff-top signoff-checks

signoff-checks: | signoff-part handoff
	$(MAKE) -j3 $(RELEASE_CHECKS)

.PHONY: handoff signoff signoff-part signoff-top signoff-checks

# RELEASE IDENTITY
# Release 1.5 rebuilt from today's sources must give the hand-off that its release run built
# (runs/handoff/handoff-1.5.sha256), with only the GDS dates and the SPEF *DATE lines free to
# differ. Releases 1.0 to 1.4 are compared at the commits that the README names.
release-identity: handoff
	python3 scripts/handoff_check.py check $(HANDOFF) runs/handoff/handoff-1.5.sha256

.PHONY: release-identity

# CONTINUOUS INTEGRATION
# The same checks as a landing: the model's tests, sign-off's function groups on both levels,
# the four-state reset check, the full-size flow to GDS at both levels, sign-off's constraint,
# macro, grid, routing and slack checks on the routed levels, the early sign-off on each placed
# level, the scan shift, equivalence of the last netlists, the scripts' own tests and the
# benches at the faster grade's period. A check that cannot run fails the target, and a
# sign-off failure that signoff/pending does not list fails it too.
SIGNOFF = signoff
CI_OUT = build/ci
CI_LAYOUT_CHECKS = sdc,constrained,macros,grid,routing,slack

ci-model:
	python3 -m pytest -q model

ci-function:
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/fsi_part.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fsi_part_function
	$(SIGNOFF) run signoff/fsi_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fsi_top_function

ci-flow: part-views top-gds top-fill top-timing

ci-layout: ci-flow
	$(SIGNOFF) run signoff/fsi_part.toml --only $(CI_LAYOUT_CHECKS) --out $(CI_OUT)/fsi_part_layout
	$(SIGNOFF) run signoff/fsi_top.toml --only $(CI_LAYOUT_CHECKS) --out $(CI_OUT)/fsi_top_layout

ci-early: ci-flow
	$(SIGNOFF) run signoff/fsi_part.toml --early build/fsi_part/placed.def
	$(SIGNOFF) run signoff/fsi_top.toml --early build/fsi_top/placed.def

ci-netlist: ci-flow
	$(MAKE) scan-shift-part scan-shift-chip equiv-part equiv-top

ci-checks: ci-flow
	python3 -m pytest -q tests/flow
	$(MAKE) top-windows top-wide-spacing

# Both benches at the faster grade's core period, and the sweep-state crossing bench: the full
# stimulus, at the grade's period with its bound, and on a broken crossing, which it must catch.
ci-grade:
	$(MAKE) gate-arming
	$(MAKE) bench-grade
	$(MAKE) sweep-crossing sweep-crossing-grade sweep-crossing-bad

# The function checks and the flow run side by side, and then the checks on the routed levels.
ci:
	$(MAKE) -j2 ci-model ci-flow ci-function ci-grade xcheck trigger-latency
	$(MAKE) -j2 ci-layout ci-early ci-netlist ci-checks

.PHONY: ci ci-model ci-function ci-flow ci-layout ci-early ci-netlist ci-checks ci-grade
