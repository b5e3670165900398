# POWER AND IR DROP AT THE GRADE'S PERIOD
# The main layouts, placed and routed for 6.666 ns, measured with the benches running the core
# clock at the grade's period. The modes' SDC copies carry that period too, since the power check
# holds the workload's period to the main mode's. The partition runs first, because the top
# counts each copy with the power that the partition's run reports. The top leaves out levels,
# which no partition run at this period can pass, as the layout is not timed here.
GRADE_PERIOD ?= 6.0
GRADE_POWER_OUT = build/grade/power
GRADE_POWER_CONFIGS = $(GRADE_POWER_OUT)/config
GRADE_POWER_THREADS = 3

power-grade: part-views top-gds top-fill
	rm -rf $(GRADE_POWER_CONFIGS)
	python3 scripts/period_config.py signoff/fsi_part.toml $(GRADE_POWER_CONFIGS) \
		--period $(GRADE_PERIOD) --sdc
	$(SIGNOFF) run $(GRADE_POWER_CONFIGS)/fsi_part.toml --only power \
		-j $(GRADE_POWER_THREADS) --out $(GRADE_POWER_OUT)/fsi_part

	python3 scripts/period_config.py signoff/fsi_top.toml $(GRADE_POWER_CONFIGS) \
		--period $(GRADE_PERIOD) --sdc --block-run fsi_part=$(GRADE_POWER_OUT)/fsi_part/report.json
	$(SIGNOFF) run $(GRADE_POWER_CONFIGS)/fsi_top.toml --only power,ir \
		-j $(GRADE_POWER_THREADS) --out $(GRADE_POWER_OUT)/fsi_top

.PHONY: power-grade
