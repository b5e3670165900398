# DENSITY FILL AND SEAL RING
# The top's GDS gets the kit's seal ring and the density fill as plain shapes in its top cell.
# The kit's density rules then run on the result, and any marker fails the check.
KLAYOUT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FILL_RULES = $(KLAYOUT_KIT)/tech/drc/rule_decks/sg13g2_tech_default.json \
	$(KLAYOUT_KIT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
FILL_THREADS = 4
FILL_OUT = build/fill
TOP_DIE_AREA := $(shell sed -n 's/^export DIE_AREA = //p' flow/fsi_top/config.mk)

# SRAM macros and bond pads take no fill on any layer. Pad cells take metal fill within the
# spacing rules, because they cover a quarter of the die and Metal2 misses its global minimum
# without it.
FILL_KEEPOUT = 'RM_IHPSG13_*' 'bondpad_*'

# The seal ring and the fill are redone when the die, the fill script, its settings or the routed
# GDS change, as the flow's stages are: the stamps name their inputs' content, not their dates.
text_hash = $(shell echo '$(1)' | sha256sum | cut -c1-16)
SEALRING_STAMP := $(FILL_OUT)/.sealring-$(call text_hash,$(TOP_DIE_AREA))
FILL_STAMP := $(FILL_OUT)/.fill-$(call content_hash,scripts/gds_fill.py $(FILL_RULES))-$(call text_hash,$(FILL_KEEPOUT))-$(notdir $(SEALRING_STAMP))-$(notdir $(fsi_top_GDS_STAMP))

# The kit's script puts the seal ring's outer boundary on the die edge.
$(SEALRING_STAMP):
	mkdir -p $(FILL_OUT)
	rm -f $(FILL_OUT)/sealring.gds $(FILL_OUT)/.sealring-*
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(KLAYOUT_KIT)/tech/scripts/sealring.py \
		-rd width=$(word 3,$(TOP_DIE_AREA)) -rd height=$(word 4,$(TOP_DIE_AREA)) -rd output=$(abspath $(FILL_OUT)/sealring.gds) \
		> $(FILL_OUT)/sealring.log 2>&1
	test -s $(FILL_OUT)/sealring.gds
	touch $@

# The flow's GDS stamp, not the GDS itself, is the prerequisite: only the stamp has a rule.
$(FILL_STAMP): $(fsi_top_GDS_STAMP) $(SEALRING_STAMP)
	rm -f $(FILL_OUT)/.fill-*
	python3 scripts/gds_fill.py fill build/fsi_top/final.gds $(FILL_OUT)/fsi_top_filled.gds --rules $(FILL_RULES) \
		--seal $(FILL_OUT)/sealring.gds --keepout $(FILL_KEEPOUT) --threads $(FILL_THREADS) \
		--summary $(FILL_OUT)/fsi_top_fill.json > $(FILL_OUT)/fsi_top_fill.log 2>&1 \
		|| { cat $(FILL_OUT)/fsi_top_fill.log; exit 1; }
	cat $(FILL_OUT)/fsi_top_fill.log
	mv $(FILL_OUT)/fsi_top_filled.gds build/fsi_top/final_filled.gds
	touch $@

build/fsi_top/final_filled.gds: $(FILL_STAMP) ;

# $(call density_check,gds,top cell,folder): the kit's density rules alone. The runner's own exit
# status is not read, so that only the marker database decides, and a run that leaves none fails.
density_check = rm -rf $(3) && mkdir -p $(3) && \
	{ python3 $(KLAYOUT_KIT)/tech/drc/run_drc.py --path=$(abspath $(1)) --topcell=$(2) --density_only \
		--density_thr=$(FILL_THREADS) --mp=1 --run_dir=$(abspath $(3)) > $(3)/run.log 2>&1 || true; } && \
	python3 scripts/gds_fill.py markers $(3)/$(basename $(notdir $(1)))_$(2)_density.lyrdb \
		--log $(3)/$(basename $(notdir $(1)))_$(2)_density.log

DENSITY_GDS = build/fsi_top/final_filled.gds
DENSITY_TOP = fsi_top
DENSITY_OUT = $(FILL_OUT)/density

top-fill: build/fsi_top/final_filled.gds

# Every layer's coverage in the density deck's 800 um windows, with its lowest and highest window.
# FILL_WINDOW_MARGIN keeps each window that many points inside the kit's bounds.
FILL_WINDOW_MARGIN = 2
top-windows: build/fsi_top/final_filled.gds
	mkdir -p $(FILL_OUT)
	python3 scripts/gds_fill.py windows $< --rules $(FILL_RULES) --margin $(FILL_WINDOW_MARGIN) \
		--threads $(FILL_THREADS) --json $(FILL_OUT)/windows.json

top-density: build/fsi_top/final_filled.gds
	$(call density_check,$<,fsi_top,$(DENSITY_OUT))

# The same check on any GDS, for a bad input
density-check:
	test -f $(DENSITY_GDS)
	$(call density_check,$(DENSITY_GDS),$(DENSITY_TOP),$(DENSITY_OUT))

.PHONY: top-fill top-windows top-density density-check

# ANTENNA RATIOS WITH THE DIODE THAT EACH LEVEL JOINS
# The kit's antenna deck, which sign-off runs, counts a gate's diode from the finished net, so a
# partition input or a gate that a partition output drives, whose driver a higher metal joins,
# passes unseen. scripts/strict_antenna.py derives a deck that counts a diode only from the level
# that joins it, and fails on any marker. It reads the whole chip (about 35 minutes at 8 threads).
ANTENNA_GDS = $(TOP_SIGNOFF_GDS)
ANTENNA_TOP = fsi_top
ANTENNA_OUT = $(FILL_OUT)/antenna
ANTENNA_THREADS = 4

top-antenna: $(TOP_SIGNOFF_GDS)
	python3 scripts/strict_antenna.py run $(ANTENNA_GDS) $(ANTENNA_TOP) $(ANTENNA_OUT) --threads $(ANTENNA_THREADS)

# A survey with the same deck, the metal ratio's limit lowered to ANTENNA_SURVEY_FROM, lists every
# gate over that with its ratios: the highest cumulative metal ratios, apart for the top's own
# gates and those inside the partitions. It judges nothing (about 25 minutes).
ANTENNA_SURVEY_FROM = 120
ANTENNA_SURVEY_OUT = $(FILL_OUT)/antenna_survey

top-antenna-survey: $(TOP_SIGNOFF_GDS)
	python3 scripts/strict_antenna.py survey $(ANTENNA_GDS) $(ANTENNA_TOP) $(ANTENNA_SURVEY_OUT) \
		--from $(ANTENNA_SURVEY_FROM) --threads $(ANTENNA_THREADS) \
		--def build/fsi_top/final.def --lef build/fsi_part/fsi_part.lef --block fsi_part

.PHONY: top-antenna top-antenna-survey

# SPACE BESIDE WIDE TOPMETAL2 LINES
# The kit's TopMetal2 rules ask 5.0 um beside a line wider than 5.0 um over a run of more than
# 50 um (TM2.bR), which the core ring's two 10 um rings must keep. Neither sign-off's DRC nor the
# kit's own TopMetal2 table flags two such rings 3.0 um apart, so scripts/wide_spacing.py measures
# the rule on the merged layer of the chip GDS, and any marker fails.
WIDE_SPACING_GDS = $(TOP_SIGNOFF_GDS)

top-wide-spacing: $(TOP_SIGNOFF_GDS)
	python3 scripts/wide_spacing.py $(WIDE_SPACING_GDS) fsi_top --layer 134/0 --width 5.0 --space 5.0 --run 50.0

.PHONY: top-wide-spacing
