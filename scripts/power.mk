# IDLE POWER
# Each level's power check runs on the workload and on the idle run of the chip testbench, each
# into a folder of its own, and one run at a time. The power_run entry of [vars] picks the run.
SIGNOFF ?= signoff
POWER_OUT = build/power
POWER_CONFIGS ?= signoff
POWER_THREADS ?= 3

# $(call power_run,level,run)
power_run = mkdir -p $(POWER_OUT) && \
	$(SIGNOFF) run $(POWER_CONFIGS)/$(1).toml --only power -D power_run=$(2) -j $(POWER_THREADS) \
		--out $(POWER_OUT)/$(1)_$(2) > $(POWER_OUT)/$(1)_$(2).log 2>&1 || { cat $(POWER_OUT)/$(1)_$(2).log; exit 1; }

part-idle-power:
	$(call power_run,fsi_part,workload)
	$(call power_run,fsi_part,idle)
	python3 scripts/idle_power.py $(POWER_OUT)/fsi_part_workload/report.json $(POWER_OUT)/fsi_part_idle/report.json

# The top counts each partition as a macro, so the chip's cells are the top's and those of the
# partition's own runs, once for every copy.
idle-power: part-idle-power
	@for file in build/fsi_top/final.def build/fsi_top/final.gds; do \
		test -f $$file || { echo "idle-power: $$file is missing, so the top cannot be measured" >&2; exit 1; }; \
	done
	$(call power_run,fsi_top,workload)
	$(call power_run,fsi_top,idle)
	python3 scripts/idle_power.py $(POWER_OUT)/fsi_top_workload/report.json $(POWER_OUT)/fsi_top_idle/report.json \
		--block $(POWER_OUT)/fsi_part_workload/report.json $(POWER_OUT)/fsi_part_idle/report.json

.PHONY: part-idle-power idle-power
