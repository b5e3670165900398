# SYNTHESIS
SYNTH_EXE = gatesyn
SYNTH_THREADS = 8
SYNTH_EFFORT = medium

# $(call synth_run,top,files,macros,blackboxes,sdc,netlist,libraries)
synth_run = SYNTH_TOP=$(1) SYNTH_FILES="$(abspath $(2))" SYNTH_MACROS="$(3)" SYNTH_BLACKBOXES="$(4)" \
	SYNTH_SDC=$(abspath $(5)) SYNTH_OUT=$(abspath $(6)) SYNTH_LIBS="$(7)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) EDA_NO_STAMP=1 TMPDIR=/tmp \
	$(SYNTH_EXE) $(abspath tools/synth.tcl) > $(basename $(6)).log 2>&1

# PLACE AND ROUTE
# The stock flow runs on this executable; it reads OpenROAD's commands and Tcl.
PNR_EXE = /usr/local/bin/laypnr
PNR_THREADS = 8

# The router's own options and hooks for the stock flow's steps: a bound on the clock tree's
# skew (the level's CTS_SKEW_BOUND), and a last repair of every mode on extracted wires after
# detailed routing.
PNR_FLOW_SETTINGS = PNR_CTS_OPTIONS='-max_skew $$(CTS_SKEW_BOUND)' PNR_ROUTE_HOOK=$(abspath tools/route_repair.tcl) \
	PNR_EXTRACT_ABUTTED=$(PNR_EXTRACT_ABUTTED)

# Extraction keeps its result where pins abut without a wire and it reads the net as open.
PNR_EXTRACT_ABUTTED = -allow_connection_faults

# At the top the repair after routing leaves slew and load alone: its repair_design stops with an
# internal error (index out of bounds in its buffer sites, one past the core's 700 rows) in the
# rounds that place buffers near by, with every pad net marked don't-touch too. The pad buffers
# and the repair before routing take care of slew and load there.
fsi_top_PNR_SETTINGS = ROUTE_REPAIR_OPTIONS=-skip_design

# $(call pnr_script,script) runs one of our own Tcl scripts in a batch session.
pnr_script = $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS) $(1)

# SIMULATION AND EQUIVALENCE
SIM_EXE = poppy
SIM_RUN = $(SIM_EXE) sim

# $(call sim_files,file list,top,threads,options): a run of the listed files in nanoseconds, with
# the kit's cell models in their functional form.
sim_files = $(SIM_RUN) -f $(1) --top $(2) --timescale 1ns/1ps -DFUNCTIONAL --threads $(3) $(4)

# Options of a netlist run: no cell timing, and a parameter of the bench set from the command line
SIM_NO_TIMING = -nospecify
sim_parameter = -G $(1)=$(2)
EQUIV_EXE = eqcheck

# VERSIONS
tool-versions:
	@$(SYNTH_EXE) --version
	@$(PNR_EXE) -version
	@$(SIM_EXE) --version
	@$(EQUIV_EXE) --version

.PHONY: tool-versions
