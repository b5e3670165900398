# ERRATA
# Runs that show known faults of the released RTL (runs/errata.rst). Each target applies the
# patch to a copy of the partition testbench and runs it twice: with the host or ADC timing of the
# workaround, which must pass, and with legal timing that the fault breaks, which fails while the
# fault stands. The targets fail with it, and CI leaves them out.
ERRATA_DIR = build/errata
ERRATA_FILES = $(KIT_MODELS) $(fsi_part_RTL)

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
grep -E '^($(2):|BENCH)' $(ERRATA_DIR)/$(1)/workaround.log
cd $(ERRATA_DIR)/$(1) && $(call sim_files,files.f,fsi_part_tb,4,+test=$(2) $(4)) > fault.log 2>&1; \
	grep -E '^($(2):|BENCH)' fault.log; grep -q '^BENCH PASS' fault.log
endef

# ADC clock parked three idle slots after the last frame, then two
adc-sleep:
	$(call errata_run,adc-sleep,adcsleep,+tail=3,+tail=2)

# Next sweep 80 core cycles after an aborted capture ends, then 10
abort-restart:
	$(call errata_run,abort-restart,quickstart,+settle=80,+settle=10)

.PHONY: adc-sleep abort-restart
