# ERRATA
# Runs that show the faults of releases 1.0 and 1.1 (runs/errata.rst). Each target applies the
# patch to a copy of release 1.0's partition testbench and runs it twice on the RTL of
# ERRATA_RELEASE: with the host or ADC timing of the workaround, which must pass, and with legal
# timing that the fault breaks, which fails while the fault stands. Release 1.2 fixes both, so the
# targets pass on it and fail on 1.0 and 1.1.
ERRATA_RELEASE = 1.2
ERRATA_RTL_1.0 = $(fsi_part_RTL)
ERRATA_RTL_1.1 = $(fsi_part_eco_RTL)
ERRATA_RTL_1.2 = $(fsi_part_eco12_RTL)
ERRATA_SOURCES_1.0 =
ERRATA_SOURCES_1.1 = $(ECO_SRC_STAMP)
ERRATA_SOURCES_1.2 = $(ECO12_SRC_STAMP)
ERRATA_DIR = build/errata/$(ERRATA_RELEASE)
ERRATA_FILES = $(KIT_MODELS) $(ERRATA_RTL_$(ERRATA_RELEASE))

ifeq ($(ERRATA_RTL_$(ERRATA_RELEASE)),)
$(error ERRATA_RELEASE must be 1.0, 1.1 or 1.2, not '$(ERRATA_RELEASE)')
endif

# $(call errata_run,name,run,workaround plusargs,fault plusargs)
define errata_run
rm -rf $(ERRATA_DIR)/$(1)
mkdir -p $(ERRATA_DIR)/$(1)
cp tb/part/fsi_part_tb.sv tests/errata/errata_runs.svh $(ERRATA_DIR)/$(1)/
cd $(ERRATA_DIR)/$(1) && patch -s fsi_part_tb.sv < $(abspath tests/errata/errata.patch)
@for file in $(abspath $(ERRATA_FILES) $(ERRATA_DIR)/$(1)/fsi_part_tb.sv); do \
	test -f $$file || { echo "$(1): $$file is missing" >&2; exit 1; }; \
	echo $$file; \
done > $(ERRATA_DIR)/$(1)/files.f
cd $(ERRATA_DIR)/$(1) && $(call sim_files,files.f,fsi_part_tb,4,+test=$(2) $(3)) > workaround.log 2>&1 \
	|| { cat workaround.log; exit 1; }
echo "$(1), release $(ERRATA_RELEASE), workaround:"
grep -E '^($(2):|BENCH)' $(ERRATA_DIR)/$(1)/workaround.log
echo "$(1), release $(ERRATA_RELEASE), legal timing:"
cd $(ERRATA_DIR)/$(1) && $(call sim_files,files.f,fsi_part_tb,4,+test=$(2) $(4)) > fault.log 2>&1; \
	grep -E '^($(2):|BENCH)' fault.log; grep -q '^BENCH PASS' fault.log
endef

# ADC clock parked three idle slots after the last frame, then two
adc-sleep: $(ERRATA_SOURCES_$(ERRATA_RELEASE))
	$(call errata_run,adc-sleep,adcsleep,+tail=3,+tail=2)

# Next sweep 80 core cycles after an aborted capture ends, then 10
abort-restart: $(ERRATA_SOURCES_$(ERRATA_RELEASE))
	$(call errata_run,abort-restart,quickstart,+settle=80,+settle=10)

.PHONY: adc-sleep abort-restart

# TRIGGER ON A FORCE_GATE RELEASE
# Release 1.2's chip bench with a trigger at every offset around a FORCE_GATE release, on the 1.2
# RTL. The clock hub's trigger_opens assertion fails where the trigger lands on the release's own
# edge (runs/errata.rst), so the target fails while that stands.
FORCE_GATE_TRIGGER_DIR = build/errata/force-gate-trigger
FORCE_GATE_TRIGGER_PERIOD = 6.666
FORCE_GATE_TRIGGER_FILES = $(KIT_MODELS) $(sort $(wildcard $(ECO12_SRC)/rtl/common/*.sv)) \
	$(sort $(wildcard $(ECO12_SRC)/rtl/part/*.sv)) $(sort $(wildcard $(ECO12_SRC)/rtl/top/*.sv)) \
	tb/fsi_tb_pkg.sv tb/adc_source.sv tb/ring_host.sv tb/release12/fsi_tb.sv

force-gate-trigger: $(ECO12_SRC_STAMP)
	rm -rf $(FORCE_GATE_TRIGGER_DIR)
	mkdir -p $(FORCE_GATE_TRIGGER_DIR)
	@for file in $(abspath $(FORCE_GATE_TRIGGER_FILES)); do \
		test -f $$file || { echo "force-gate-trigger: $$file is missing" >&2; exit 1; }; \
		echo $$file; \
	done > $(FORCE_GATE_TRIGGER_DIR)/files.f
	cd $(FORCE_GATE_TRIGGER_DIR) && { $(call sim_files,files.f,fsi_tb,4,+test=trigger +gate_sweep \
		+period_ns=$(FORCE_GATE_TRIGGER_PERIOD)) > sim.log 2>&1; echo $$? > status; }
	grep -E -i '^(trigger:|BENCH)|assert|error' $(FORCE_GATE_TRIGGER_DIR)/sim.log | sort | uniq -c
	test "$$(cat $(FORCE_GATE_TRIGGER_DIR)/status)" = 0
	! grep -q -E -i 'assertion failed|^ERROR|BENCH FAIL' $(FORCE_GATE_TRIGGER_DIR)/sim.log
	test "$$(tail -n 1 $(FORCE_GATE_TRIGGER_DIR)/sim.log)" = "BENCH PASS"

.PHONY: force-gate-trigger
