# GRADE TRIAL
# Both levels' RTL through synthesis, placement and the clock tree at the faster grade's core
# period, in build/grade. The committed constraints stay as released: scripts/period_sdc.py
# writes the trial's copies under build/grade/constraints, and build/grade/flow holds the levels'
# flow constraints, which source them by the same relative path as the committed ones do.
GRADE_PERIOD ?= 6.0
GRADE_OUTSIDE =
GRADE_BUILD = build/grade
GRADE_PNR_THREADS = 6
GRADE_SYNTH_THREADS = 4

GRADE_SDC_INPUTS = scripts/period_sdc.py $(wildcard constraints/*.sdc) flow/fsi_part/flow.sdc flow/fsi_top/flow.sdc
GRADE_SDC_STAMP := $(GRADE_BUILD)/.sdc-$(call content_hash,$(GRADE_SDC_INPUTS))-$(GRADE_PERIOD)-$(GRADE_OUTSIDE)

$(GRADE_SDC_STAMP): $(GRADE_SDC_INPUTS)
	mkdir -p $(GRADE_BUILD)
	rm -f $(GRADE_BUILD)/.sdc-*
	python3 scripts/period_sdc.py --period $(GRADE_PERIOD) $(if $(GRADE_OUTSIDE),--outside $(GRADE_OUTSIDE)) \
		--out $(GRADE_BUILD)
	touch $@

grade-sdc: $(GRADE_SDC_STAMP)

.PHONY: grade-sdc

# LEVELS
# A trial level is named by its folder under build, so that the Makefile's stock_flow finds its
# configuration in flow/grade/LEVEL and its work in build/grade/LEVEL.
grade/fsi_part_TOP = fsi_part
grade/fsi_part_RTL = $(fsi_part_RTL)
grade/fsi_part_MACROS = $(fsi_part_MACROS)
grade/fsi_part_BLACKBOXES = $(fsi_part_BLACKBOXES)
grade/fsi_part_LIBS = $(fsi_part_LIBS)
grade/fsi_part_PNR_SETTINGS = $(fsi_part_PNR_SETTINGS)
grade/fsi_part_EXTRACT_OPTIONS =
grade/fsi_part_CORNER_LIBS = $(call fsi_part_CORNER_LIBS,$(1))
grade/fsi_part_NEEDS =

grade/fsi_top_TOP = fsi_top
grade/fsi_top_RTL = $(fsi_top_RTL)
grade/fsi_top_MACROS = $(fsi_top_MACROS)
grade/fsi_top_BLACKBOXES = $(fsi_top_BLACKBOXES)
grade/fsi_top_LIBS = $(fsi_top_LIBS)
grade/fsi_top_PNR_SETTINGS = $(fsi_top_PNR_SETTINGS)
grade/fsi_top_EXTRACT_OPTIONS = $(fsi_top_EXTRACT_OPTIONS)
grade/fsi_top_CORNER_LIBS = $(filter-out %/fsi_part_$(1).lib,$(call fsi_top_CORNER_LIBS,$(1))) \
	$(abspath $(GRADE_BUILD)/fsi_part)/fsi_part_$(1).lib
grade/fsi_top_NEEDS = $(grade/fsi_part_VIEWS_STAMP)

GRADE_LAYOUT_INPUTS = tools/tools.mk tools/route_repair.tcl $(LAYOUT_SCRIPTS)

# $(call grade_stage_report,level,stage,mode,corner,parasitics)
grade_stage_report = CORNER_LIBS="$(call $(1)_CORNER_LIBS,$(4))" \
	STAGE_ODB=$($(1)_RESULTS)/$(2).odb MODE_SDC=$(abspath $(GRADE_BUILD)/constraints/$($(1)_TOP).$(3).sdc) \
	PARASITICS=$(5) PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_OPTIONS="$($(1)_EXTRACT_OPTIONS)" \
	$(call pnr_script,flow/common/report_stage.tcl) > build/$(1)/$(2)_$(3)_$(4).rpt 2>&1
grade_stage_reports = $(foreach mode,func shift,$(foreach corner,slow fast,\
	$(call grade_stage_report,$(1),$(2),$(mode),$(corner),$(3)) &&)) true

# $(call path_classes,design,database,constraints,parasitics,libraries,report): the worst setup path
# of each class, the slack at each core port and the cell counts, in functional mode at one corner
path_classes = CORNER_LIBS="$(5)" STAGE_ODB=$(2) MODE_SDC=$(abspath $(3)) PARASITICS=$(4) PLATFORM_DIR=$(PLATFORM_DIR) \
	LEVEL=$(1) $(call pnr_script,flow/grade/report_paths.tcl) > $(6) 2>&1 || { tail -n 20 $(6); exit 1; }

# $(call grade_paths,level,stage,parasitics) at the slow corner
grade_paths = $(call path_classes,$($(1)_TOP),$($(1)_RESULTS)/$(2).odb,$(GRADE_BUILD)/constraints/$($(1)_TOP).func.sdc,$(3),\
	$(call $(1)_CORNER_LIBS,slow),build/$(1)/$(2)_paths.rpt)

# $(call grade_rules,level)
define grade_rules
$(1)_RESULTS = $(abspath build/$(1))/results/$(PLATFORM)/$$($(1)_TOP)/base
$(1)_SDC = $(GRADE_BUILD)/constraints/$$($(1)_TOP).func.sdc
$(1)_SYNTH_STAMP := build/$(1)/.synth-$$(call content_hash,$$($(1)_RTL) tools/synth.tcl tools/tools.mk)-$$(notdir $$(GRADE_SDC_STAMP))
$(1)_PLACE_STAMP := build/$(1)/.place-$$(call content_hash,$$(wildcard flow/$$($(1)_TOP)/*.tcl) \
	flow/$$($(1)_TOP)/config.mk flow/$(1)/config.mk $$(GRADE_LAYOUT_INPUTS))-$$(notdir $$($(1)_SYNTH_STAMP))$$(if $$($(1)_NEEDS),-$$(notdir $$($(1)_NEEDS)))
$(1)_CTS_STAMP := $$(subst /.place-,/.cts-,$$($(1)_PLACE_STAMP))
$(1)_GRT_STAMP := $$(subst /.place-,/.grt-,$$($(1)_PLACE_STAMP))

$$($(1)_SYNTH_STAMP): private SYNTH_THREADS = $(GRADE_SYNTH_THREADS)
$$($(1)_SYNTH_STAMP): $$(GRADE_SDC_STAMP)
	mkdir -p build/$(1)
	rm -f build/$(1)/.synth-*
	$$(call synth_run,$$($(1)_TOP),$$($(1)_RTL),$$($(1)_MACROS),$$($(1)_BLACKBOXES),$$($(1)_SDC),build/$(1)/synth.v,$$($(1)_LIBS))
	touch $$@

$$($(1)_PLACE_STAMP): private PNR_THREADS = $(GRADE_PNR_THREADS)
$$($(1)_PLACE_STAMP): $$($(1)_SYNTH_STAMP) $$($(1)_NEEDS)
	rm -f build/$(1)/.place-* build/$(1)/.cts-* build/$(1)/.grt-*
	rm -rf build/$(1)/results build/$(1)/logs build/$(1)/reports build/$(1)/objects
	mkdir -p $$($(1)_RESULTS)
	cp build/$(1)/synth.v $$($(1)_RESULTS)/1_2_yosys.v
	echo "source $$(abspath $(GRADE_BUILD)/flow/$$($(1)_TOP)/flow.sdc)" > $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(call stock_flow,$(1),place)
	STAGE_ODB=$$($(1)_RESULTS)/3_5_place_dp.odb STAGE_DEF=$$(abspath build/$(1)/placed.def) \
		$$(call pnr_script,flow/common/write_def.tcl) > build/$(1)/logs/def_3_5_place_dp.log 2>&1
	SLOW_LIBS="$$(call $(1)_CORNER_LIBS,slow)" STAGE_ODB=$$($(1)_RESULTS)/3_5_place_dp.odb \
		SIGNOFF_SDC=$$(abspath $$($(1)_SDC)) PLATFORM_DIR=$$(PLATFORM_DIR) \
		$$(call pnr_script,flow/common/report_placed.tcl) > build/$(1)/placed_timing.rpt 2>&1
	touch $$@

$$($(1)_CTS_STAMP): private PNR_THREADS = $(GRADE_PNR_THREADS)
$$($(1)_CTS_STAMP): $$($(1)_PLACE_STAMP)
	rm -f build/$(1)/.cts-* build/$(1)/.grt-*
	$$(call stock_flow,$(1),clean_cts cts)
	STAGE_ODB=$$($(1)_RESULTS)/4_cts.odb STAGE_DEF=$$($(1)_RESULTS)/4_cts.def \
		$$(call pnr_script,flow/common/write_def.tcl) > build/$(1)/logs/def_4_cts.log 2>&1
	$$(call grade_stage_reports,$(1),4_cts,placement)
	$$(call grade_paths,$(1),4_cts,placement)
	touch $$@

# Global routing only, for the wire estimate that the tree stage cannot give
$$($(1)_GRT_STAMP): private PNR_THREADS = $(GRADE_PNR_THREADS)
$$($(1)_GRT_STAMP): $$($(1)_CTS_STAMP)
	rm -f build/$(1)/.grt-*
	$$(call stock_flow,$(1),clean_route grt)
	$$(call grade_stage_reports,$(1),5_1_grt,global_routing)
	$$(call grade_paths,$(1),5_1_grt,global_routing)
	touch $$@
endef

$(eval $(call grade_rules,grade/fsi_part))

# PARTITION VIEWS
# The top is placed against the trial partition's abstract and timing views, written from its
# clock tree database with the placement's wire estimate. As for the released views, each corner
# is written in a session of its own.
grade/fsi_part_VIEWS_STAMP := $(GRADE_BUILD)/fsi_part/.views-$(call content_hash,flow/grade/write_views.tcl)-$(notdir $(grade/fsi_part_CTS_STAMP))

grade_part_view = CORNER_LIBS="$(call fsi_part_CORNER_LIBS,$(1))" STAGE_ODB=$(grade/fsi_part_RESULTS)/4_cts.odb \
	SIGNOFF_SDC=$(abspath $(grade/fsi_part_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(abspath $(GRADE_BUILD)/fsi_part) \
	VIEW_NAME=fsi_part_$(1) VIEW_LIB=$(abspath $(GRADE_BUILD)/fsi_part/fsi_part_$(1).lib) WRITE_LEF=$(2) \
	$(call pnr_script,flow/grade/write_views.tcl) > $(GRADE_BUILD)/fsi_part/views_$(1).log 2>&1 \
	|| { tail -n 20 $(GRADE_BUILD)/fsi_part/views_$(1).log; exit 1; }

$(grade/fsi_part_VIEWS_STAMP): private PNR_THREADS = $(GRADE_PNR_THREADS)
$(grade/fsi_part_VIEWS_STAMP): $(grade/fsi_part_CTS_STAMP)
	rm -f $(GRADE_BUILD)/fsi_part/.views-*
	$(call grade_part_view,slow,1)
	$(call grade_part_view,typ,0)
	$(call grade_part_view,fast,0)
	touch $@

$(eval $(call grade_rules,grade/fsi_top))

# SIGN-OFF'S EARLY CHECKS
# Sign-off's --early on each placed level, from copies of the main configurations and of the locked
# limits with the trial's period, constraints, netlists, port budget and partition views
GRADE_CONFIGS = $(GRADE_BUILD)/config
GRADE_PORT_MAX = $(shell sed -n 's/^set_input_delay {\*}\$$outside -max \([0-9.]*\) \$$core_inputs$$/\1/p' \
	$(GRADE_BUILD)/constraints/fsi_part.func.sdc 2>/dev/null)
grade_config = python3 scripts/period_config.py signoff/$(1).toml $(GRADE_CONFIGS) --period $(GRADE_PERIOD) --limits \
	$(foreach sdc,func shift,--path constraints/$(1).$(sdc).sdc=$(GRADE_BUILD)/constraints/$(1).$(sdc).sdc) \
	--path build/$(1)/synth.v=$(GRADE_BUILD)/$(1)/synth.v

grade-early-part: $(grade/fsi_part_PLACE_STAMP)
	test -n "$(GRADE_PORT_MAX)"
	$(call grade_config,fsi_part) --port-max 4.0=$(GRADE_PORT_MAX)
	$(SIGNOFF) run $(GRADE_CONFIGS)/fsi_part.toml --early $(GRADE_BUILD)/fsi_part/placed.def \
		--out $(GRADE_BUILD)/early_fsi_part

grade-early-top: $(grade/fsi_top_PLACE_STAMP)
	$(call grade_config,fsi_top) --path build/fsi_part/=$(GRADE_BUILD)/fsi_part/
	$(SIGNOFF) run $(GRADE_CONFIGS)/fsi_top.toml --early $(GRADE_BUILD)/fsi_top/placed.def \
		--out $(GRADE_BUILD)/early_fsi_top

# PORT BUDGET
# How the cycle splits at the partition's core ports, from the slack that each level measures at
# them after the tree: the trial's, and the main layouts' at the released period from their clock
# tree databases as they stand in build/fsi_part and build/fsi_top.
GRADE_REFERENCE = $(GRADE_BUILD)/reference

$(GRADE_BUILD)/port_budget.txt: $(grade/fsi_part_CTS_STAMP) $(grade/fsi_top_CTS_STAMP) flow/grade/port_budget.py
	python3 flow/grade/port_budget.py $(GRADE_BUILD)/fsi_part/4_cts_paths.rpt $(GRADE_BUILD)/fsi_top/4_cts_paths.rpt \
		--period $(GRADE_PERIOD) --outside $(GRADE_PORT_MAX) > $@.tmp
	mv $@.tmp $@

grade-reference: private PNR_THREADS = $(GRADE_PNR_THREADS)
grade-reference:
	test -f $(fsi_part_RESULTS)/4_cts.odb
	test -f $(fsi_top_RESULTS)/4_cts.odb
	mkdir -p $(GRADE_REFERENCE)
	$(call path_classes,fsi_part,$(fsi_part_RESULTS)/4_cts.odb,$(fsi_part_SDC),placement,\
		$(call fsi_part_CORNER_LIBS,slow),$(GRADE_REFERENCE)/fsi_part_4_cts_paths.rpt)
	$(call path_classes,fsi_top,$(fsi_top_RESULTS)/4_cts.odb,$(fsi_top_SDC),placement,\
		$(call fsi_top_CORNER_LIBS,slow),$(GRADE_REFERENCE)/fsi_top_4_cts_paths.rpt)
	python3 flow/grade/port_budget.py $(GRADE_REFERENCE)/fsi_part_4_cts_paths.rpt $(GRADE_REFERENCE)/fsi_top_4_cts_paths.rpt \
		--period 6.666 --outside 4.0 > $(GRADE_REFERENCE)/port_budget.txt

grade-budget: $(GRADE_BUILD)/port_budget.txt

# BENCHES AT THE GRADE'S PERIOD
# Both benches with the core clock at the grade's period, from copies of the main configurations
# that differ only in that period. Only design and bench run.
GRADE_BENCH_OUT = $(GRADE_BUILD)/benches

bench-grade:
	rm -rf $(GRADE_BENCH_OUT)
	for level in fsi_part fsi_top; do \
		python3 scripts/period_config.py signoff/$$level.toml $(GRADE_BENCH_OUT)/config --period $(GRADE_PERIOD) \
			|| exit 1; \
		$(SIGNOFF) run $(GRADE_BENCH_OUT)/config/$$level.toml --only design,bench --out $(GRADE_BENCH_OUT)/$$level \
			|| exit 1; \
	done

# TARGETS
grade-part-synth: $(grade/fsi_part_SYNTH_STAMP)
grade-part-place: $(grade/fsi_part_PLACE_STAMP)
grade-part-cts: $(grade/fsi_part_CTS_STAMP)
grade-part-grt: $(grade/fsi_part_GRT_STAMP)
grade-part-views: $(grade/fsi_part_VIEWS_STAMP)
grade-top-synth: $(grade/fsi_top_SYNTH_STAMP)
grade-top-place: $(grade/fsi_top_PLACE_STAMP)
grade-top-cts: $(grade/fsi_top_CTS_STAMP)
grade-top-grt: $(grade/fsi_top_GRT_STAMP)
grade-early: grade-early-part grade-early-top
grade: grade-part-cts grade-top-cts grade-budget

.PHONY: bench-grade grade grade-budget grade-reference grade-early grade-early-part grade-early-top grade-part-synth grade-part-place grade-part-cts \
	grade-part-grt grade-part-views grade-top-synth grade-top-place grade-top-cts grade-top-grt
