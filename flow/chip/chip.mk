# FLAT TIMING
# One session for each mode and corner reads the whole chip: the top's netlist and SPEF, and the
# partition's netlist with its SPEF once for every instance. The summary then checks slack and
# constraint gaps (flat-timing), or the clock, reset and root gate figures (clock-report), from the
# same runs.
#
# FLAT_PART_BUILD and FLAT_TOP_BUILD name the folders that hold each level's final netlist and
# SPEFs. Any folder other than the build's own is taken as it stands and never rebuilt, so a copy
# of a routed state can be timed while the levels are rebuilt, for example:
#   make clock-report FLAT_PART_BUILD=build/snapshot/fsi_part FLAT_TOP_BUILD=build/snapshot/fsi_top \
#     FLAT_DIR=build/flat_snapshot
#
# Before the top is routed, FLAT_SKIP_TOP_SPEF=1 leaves out the top's SPEF and nothing else, and
# the runs go to build/flat/dev. For example, on the synthesized top:
#   make flat-timing FLAT_SKIP_TOP_SPEF=1 FLAT_TOP_NETLIST=build/fsi_top/synth.v
# The summary fails every such run.
FLAT_PART_BUILD ?= build/fsi_part
FLAT_TOP_BUILD ?= build/fsi_top
FLAT_TOP_NETLIST = $(FLAT_TOP_BUILD)/final.v
FLAT_SKIP_TOP_SPEF =
FLAT_DIR ?= build/flat$(if $(FLAT_SKIP_TOP_SPEF),/dev)
FLAT_THREADS = 4
FLAT_RUNS = func_slow func_fast shift_slow shift_fast

# Reset synchronizers as level:domain=instance, where a partition's are named once for every copy,
# and the enable pin of each root gate as branch=pin. In shift the rst_n pad bypasses every
# synchronizer, so no release is timed there.
FLAT_RESET_SYNCS_func = top:core=u_clock_hub.u_core_reset top:ring=u_clock_hub.u_ring_reset \
	part:core=u_part_control.u_core_reset part:adc=u_adc_reset
FLAT_RESET_SYNCS_shift =
FLAT_ROOT_GATES = $(foreach part,0 1 2 3,u_part$(part)=u_clock_hub.u_gate_part$(part).u_cell/GATE) \
	top=u_clock_hub.u_gate_top.u_cell/GATE

FLAT_MACROS = $(sort $(fsi_top_MACROS) $(fsi_part_MACROS))
flat_libs = $(call CELL_LIB,$(CELL_CORNER_$(1))) $(call IO_LIB,$(IO_CORNER_$(1))) \
	$(foreach macro,$(FLAT_MACROS),$(SRAM_VIEWS)/lib/$(macro)_$(SRAM_CORNER_$(1)).lib)

FLAT_SDC_func = constraints/fsi_top.func.sdc constraints/fsi_chip.func.sdc
FLAT_SDC_shift = constraints/fsi_top.shift.sdc
flat_top_spef = $(FLAT_TOP_BUILD)/fsi_top_$(1).spef
flat_top_stamp = $(if $(filter build/fsi_top,$(FLAT_TOP_BUILD)),$(fsi_top_GDS_STAMP))

# $(call flat_rule,mode,corner)
# The top's final netlist has no rule of its own: the top's GDS stage writes it.
define flat_rule
$(FLAT_DIR)/$(1)_$(2).result: private PNR_THREADS = $(FLAT_THREADS)
$(FLAT_DIR)/$(1)_$(2).result: $(if $(FLAT_SKIP_TOP_SPEF),,$(flat_top_stamp) $(call flat_top_spef,$(2))) \
		$(FLAT_TOP_NETLIST) $(FLAT_PART_BUILD)/fsi_part.lef $(FLAT_SDC_$(1)) flow/chip/flat_timing.tcl \
		flow/chip/chip.mk tools/tools.mk
	mkdir -p $(FLAT_DIR)
	rm -f $$@
	FLAT_LIBS="$$(call flat_libs,$(2))" TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) \
		TOP_SPEF=$(if $(FLAT_SKIP_TOP_SPEF),skip,$(abspath $(call flat_top_spef,$(2)))) \
		PART_NETLIST=$(abspath $(FLAT_PART_BUILD)/final.v) PART_SPEF=$(abspath $(FLAT_PART_BUILD)/fsi_part_$(2).spef) \
		PART_MODULE=fsi_part SRAM_CELLS="$$(FLAT_MACROS)" MODE_SDCS="$(abspath $(FLAT_SDC_$(1)))" \
		RESET_SYNCS="$$(FLAT_RESET_SYNCS_$(1))" ROOT_GATES="$$(FLAT_ROOT_GATES)" \
		MODE=$(1) CORNER=$(2) RESULT=$(abspath $(FLAT_DIR)/$(1)_$(2).result) \
		PATHS=$(abspath $(FLAT_DIR)/$(1)_$(2).paths.rpt) ARRIVALS=$(abspath $(FLAT_DIR)/$(1)_$(2).arrivals.csv) \
		$$(call pnr_script,flow/chip/flat_timing.tcl) > $(FLAT_DIR)/$(1)_$(2).log 2>&1 \
		|| { tail -n 20 $(FLAT_DIR)/$(1)_$(2).log; exit 1; }
endef

$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call flat_rule,$(mode),$(corner)))))

FLAT_RESULTS = $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).result)

flat-timing: $(FLAT_RESULTS)
	python3 scripts/flat_summary.py --dir $(FLAT_DIR) --runs $(FLAT_RUNS) --part timing \
		--rst $(FLAT_DIR)/flat_timing.rst --csv $(FLAT_DIR)/flat_timing.csv

# CLOCK_SINKS lists clock pins, as regular expressions, whose insertion and spread the report gives
# apart, such as the sinks that an ECO added.
CLOCK_SINKS =

clock-report: $(FLAT_RESULTS)
	python3 scripts/flat_summary.py --dir $(FLAT_DIR) --runs $(FLAT_RUNS) --part clocks \
		--rst $(FLAT_DIR)/clock_report.rst --csv $(FLAT_DIR)/clock_report.csv \
		$(if $(CLOCK_SINKS),--sinks $(foreach sink,$(CLOCK_SINKS),'$(sink)'))

# The sessions run one after another, so that they keep to FLAT_THREADS together.
.NOTPARALLEL: flat-timing clock-report
.PHONY: flat-timing clock-report
