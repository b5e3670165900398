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

top-timing: build/fsi_top/placed_timing_full.rpt
top-image: doc/fsi_top_placed.png

.PHONY: top-timing top-image
