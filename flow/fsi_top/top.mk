# SYNTHESIS
# The partitions stay black boxes, so synthesis needs the partition's ports alone, and the
# Liberty of the pad cells that pad_ring instantiates.
fsi_top_RTL += rtl/part/fsi_part.sv
fsi_top_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# PARTITION VIEWS
# The top takes the partition's abstract and timing views from the partition's own flow.
export PART_VIEWS = $(abspath build/fsi_part)

$(fsi_top_PLACE_STAMP): build/fsi_part/fsi_part.lef

# TIMING
# Slow-corner views of everything that the top instantiates
TOP_SLOW_LIBS = $(SLOW_CELLS) $(fsi_top_LIBS) \
	$(foreach macro,$(fsi_top_MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib) \
	$(PART_VIEWS)/fsi_part_slow.lib

build/fsi_top/placed_timing_full.rpt: $(fsi_top_PLACE_STAMP)
	SLOW_LIBS="$(TOP_SLOW_LIBS)" STAGE_ODB=$(fsi_top_RESULTS)/3_5_place_dp.odb \
		SIGNOFF_SDC=$(abspath $(fsi_top_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(call pnr_script,flow/common/report_placed.tcl) > $@ 2>&1

# PICTURE
doc/fsi_top_placed.png: $(fsi_top_PLACE_STAMP)
	TOP_DEF=$(abspath build/fsi_top/placed.def) IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash flow/fsi_top/placed_image.tcl > build/fsi_top/image.log 2>&1
	convert $@ -colors 16 $@

# The routed top from its final DEF, with the partitions as their abstracts
doc/fsi_top_routed.png: $(fsi_top_GDS_STAMP)
	IMAGE_LEFS="$(TOP_LEFS)" IMAGE_DEF=$(abspath build/fsi_top/final.def) IMAGE=$(abspath $@) \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/common/routed_image.tcl \
		> build/fsi_top/routed_image.log 2>&1
	convert $@ -colors 16 $@

top-timing: build/fsi_top/placed_timing_full.rpt
top-image: doc/fsi_top_placed.png doc/fsi_top_routed.png

.PHONY: top-timing top-image

# PARASITICS
# Each port net joins the pad cell and its bond pad where their pins abut, with no wire, which
# the router's extraction reads as an open.
fsi_top_EXTRACT_OPTIONS = $(PNR_EXTRACT_ABUTTED)

# The flow's final report would stop on those opens, so it takes the global route's estimate.
fsi_top_FINISH_SETTINGS = RCX_RULES=

# Each corner's extracted parasitics of the routed top, for timing across the hierarchy. The
# router's extraction counts the bond pads' pin shapes as wire (1.6 pF a port net), so these come
# from OpenROAD's, as sign-off's do.
TOP_LEFS = $(PLATFORM_LEFS) $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
	$(foreach macro,$(fsi_top_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef) $(PART_VIEWS)/fsi_part.lef
build/fsi_top/fsi_top_%.spef: $(fsi_top_GDS_STAMP)
	SPEF_LEFS="$(TOP_LEFS)" CORNER_LIBS="$(call fsi_top_CORNER_LIBS,$*)" STAGE_DEF=$(abspath build/fsi_top/final.def) \
		PLATFORM_DIR=$(PLATFORM_DIR) SPEF=$(abspath $@) \
		openroad -exit -no_init -no_splash -threads $(PNR_THREADS) flow/common/write_spef.tcl \
		> build/fsi_top/spef_$*.log 2>&1

# The GDS that sign-off and the hand-off take: the flow's, with the seal ring and density fill
TOP_SIGNOFF_GDS = build/fsi_top/final_filled.gds
