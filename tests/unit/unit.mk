# SWEEP STATE CROSSING
# The partition with the top's sweep control and clock hub, and the synchronizer models in place of
# sync_cell and sync_cell_clear
SWEEP_CROSSING_DIR = build/sweep_crossing
SWEEP_CROSSING_SEEDS = 1 2 3 4 5 6
SWEEP_CROSSING_ARGS = +core_ns=6.666 +bound_ns=6.0
SWEEP_CROSSING_TIMEOUT = 300            # seconds of wall time for one seed
SWEEP_CROSSING_GRADE_CORE = 6.0
SWEEP_CROSSING_GRADE_BOUND = 5.4
SWEEP_CROSSING_BENCH = tests/unit/sync_cell_model.sv tests/unit/sweep_crossing_tb.sv
SWEEP_CROSSING_RTL = $(filter-out %/sync_cell.sv %/sync_cell_clear.sv,$(sort $(wildcard rtl/common/*.sv))) $(sort $(wildcard rtl/part/*.sv)) \
	rtl/top/sweep_ctrl.sv rtl/top/clock_hub.sv

# $(call sweep_crossing_files,folder,source root)
define sweep_crossing_files
rm -rf $(1)
mkdir -p $(1)
@for file in $(abspath $(KIT_MODELS) $(addprefix $(2)/,$(SWEEP_CROSSING_RTL)) $(SWEEP_CROSSING_BENCH)); do \
	test -f $$file || { echo "sweep crossing: $$file is missing" >&2; exit 1; }; \
	echo $$file; \
done > $(1)/files.f
endef

# $(call sweep_crossing_seeds,folder,seeds,options) runs the bench once a seed and adds a line
# "seed result counts" to folder/results. A seed passes on BENCH PASS with every count at 0 and a
# clean exit, and fails on BENCH FAIL with a count above 0 and a failing exit. Anything else (no
# counts, no verdict, two of either, or an exit that disagrees) is broken, as is a time-out.
define sweep_crossing_seeds
@rm -f $(1)/results; \
for seed in $(2); do \
	log=$(1)/seed_$$seed.log; \
	( cd $(1) && timeout $(strip $(SWEEP_CROSSING_TIMEOUT)) $(call sim_files,files.f,sweep_crossing_tb,4,+seed=$$seed $(3)) ) \
		> $$log 2>&1; \
	status=$$?; \
	echo "seed $$seed:"; \
	grep -E '^(sweep|armed|armings|still-armed|stimulus|first stages|parks|FAIL)' $$log; \
	counts=$$(grep -E '^failures: early start [0-9]+, lost [0-9]+, stale word [0-9]+, pair never held [0-9]+, pair out of order [0-9]+, stall [0-9]+, coverage [0-9]+$$' $$log); \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log); \
	numbers=$$(echo "$$counts" | grep -oE '[0-9]+' | tr '\n' ' '); \
	total=$$(echo $$numbers | tr ' ' '\n' | awk '{ sum += $$1 } END { print sum + 0 }'); \
	result=broken; \
	if [ "$$(echo "$$counts" | grep -c .)" = 1 ] && [ "$$(echo "$$verdict" | grep -c .)" = 1 ]; then \
		if [ "$$verdict" = "BENCH PASS" ] && [ $$total = 0 ] && [ $$status = 0 ]; then \
			result=pass; \
		elif [ "$$verdict" != "BENCH PASS" ] && [ $$total != 0 ] && [ $$status != 0 ]; then \
			result=fail; \
		fi; \
	fi; \
	echo "  $${counts:-no counts by kind}; $${verdict:-no verdict}; exit $$status; seed $$seed $$result"; \
	echo "$$seed $$result $$numbers" >> $(1)/results; \
done
endef

# $(call sweep_crossing_verdict,folder,target,seed count,wanted result)
define sweep_crossing_verdict
@awk '$$2 != "$(4)" { missed = missed " " $$1 " (" $$2 ")" } \
	END { \
		if (NR != $(3) || missed != "") { print "$(2): " NR " of $(3) seeds ran, not $(4):" missed > "/dev/stderr"; exit 1 } \
		print "$(2): all $(3) seeds $(4)" \
	}' $(1)/results
endef

# The full stimulus, with FORCE_GATE written at any time
sweep-crossing:
	$(call sweep_crossing_files,$(SWEEP_CROSSING_DIR)/full,.)
	$(call sweep_crossing_seeds,$(SWEEP_CROSSING_DIR)/full,$(SWEEP_CROSSING_SEEDS),$(SWEEP_CROSSING_ARGS))
	$(call sweep_crossing_verdict,$(SWEEP_CROSSING_DIR)/full,$@,$(words $(SWEEP_CROSSING_SEEDS)),pass)

# The same at a faster core clock, with the path bound as a parameter. Every path delay is drawn at
# 0 or at the bound, and one ADC edge in three is placed midway between the bound and the next core
# edge (ADC period 20 ns). A bit that changes as late as the bound allows and one that changes on
# the next edge with no delay then land in one capture window whenever the core period exceeds the
# bound by no more than the window.
SWEEP_CROSSING_GRADE_DIR = $(SWEEP_CROSSING_DIR)/grade-$(strip $(SWEEP_CROSSING_GRADE_BOUND))
SWEEP_CROSSING_GRADE_PHASE = $(shell awk 'BEGIN { printf "%.3f", 20 - ($(SWEEP_CROSSING_GRADE_CORE) - $(SWEEP_CROSSING_GRADE_BOUND)) / 2 }')

sweep-crossing-grade:
	test -n "$(SWEEP_CROSSING_GRADE_PHASE)"
	$(call sweep_crossing_files,$(SWEEP_CROSSING_GRADE_DIR),.)
	$(call sweep_crossing_seeds,$(SWEEP_CROSSING_GRADE_DIR),$(SWEEP_CROSSING_SEEDS),+end_share=100 \
		+core_ns=$(strip $(SWEEP_CROSSING_GRADE_CORE)) +bound_ns=$(strip $(SWEEP_CROSSING_GRADE_BOUND)) \
		+adc_phase_ns=$(SWEEP_CROSSING_GRADE_PHASE))
	$(call sweep_crossing_verdict,$(SWEEP_CROSSING_GRADE_DIR),$@ at a $(strip $(SWEEP_CROSSING_GRADE_CORE)) ns core period and a $(strip $(SWEEP_CROSSING_GRADE_BOUND)) ns bound,$(words $(SWEEP_CROSSING_SEEDS)),pass)

# The copy steps sweep_odd on the edge after every disarming and arms on it unchanged. The target
# passes only if the bench fails on every seed there.
sweep-crossing-bad:
	rm -rf $(SWEEP_CROSSING_DIR)/bad_src
	mkdir -p $(SWEEP_CROSSING_DIR)/bad_src
	cp -r rtl $(SWEEP_CROSSING_DIR)/bad_src/
	cd $(SWEEP_CROSSING_DIR)/bad_src && patch -p1 --forward --no-backup-if-mismatch < $(abspath tests/unit/sweep_crossing_bad.patch)
	$(call sweep_crossing_files,$(SWEEP_CROSSING_DIR)/bad,$(SWEEP_CROSSING_DIR)/bad_src)
	$(call sweep_crossing_seeds,$(SWEEP_CROSSING_DIR)/bad,$(SWEEP_CROSSING_SEEDS),$(SWEEP_CROSSING_ARGS))
	$(call sweep_crossing_verdict,$(SWEEP_CROSSING_DIR)/bad,$@ on the broken copy,$(words $(SWEEP_CROSSING_SEEDS)),fail)

.PHONY: sweep-crossing sweep-crossing-grade sweep-crossing-bad
