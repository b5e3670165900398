# ERRATA
# A run that shows a known fault of the released RTL. It applies its patch to a copy of the
# partition testbench and runs twice: with the ADC clock parked three idle slots after each
# sweep's last frame, which must pass, and with two, which fails while the fault stands
# (runs/errata.rst). The target fails with it, and CI leaves it out.
ADC_SLEEP_DIR = build/errata/adc_sleep
ADC_SLEEP_FILES = $(KIT_MODELS) $(fsi_part_RTL)

adc-sleep:
	rm -rf $(ADC_SLEEP_DIR)
	mkdir -p $(ADC_SLEEP_DIR)
	cp tb/part/fsi_part_tb.sv tests/errata/adc_sleep_run.svh $(ADC_SLEEP_DIR)/
	cd $(ADC_SLEEP_DIR) && patch -s -p0 --directory=. fsi_part_tb.sv < $(abspath tests/errata/adc_sleep.patch)
	@for file in $(abspath $(ADC_SLEEP_FILES) $(ADC_SLEEP_DIR)/fsi_part_tb.sv); do \
		test -f $$file || { echo "adc-sleep: $$file is missing" >&2; exit 1; }; \
		echo $$file; \
	done > $(ADC_SLEEP_DIR)/files.f
	cd $(ADC_SLEEP_DIR) && $(call sim_files,files.f,fsi_part_tb,4,+test=adcsleep +tail=3) > tail3.log 2>&1 \
		|| { cat tail3.log; exit 1; }
	grep '^adcsleep:' $(ADC_SLEEP_DIR)/tail3.log
	grep -q '^BENCH PASS' $(ADC_SLEEP_DIR)/tail3.log
	cd $(ADC_SLEEP_DIR) && $(call sim_files,files.f,fsi_part_tb,4,+test=adcsleep +tail=2) > tail2.log 2>&1; \
		grep -E '^(adcsleep:|BENCH)' tail2.log; grep -q '^BENCH PASS' tail2.log

.PHONY: adc-sleep
