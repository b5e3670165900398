set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(PART_DEF)

# Cells, SRAMs, pins and the TopMetal1 straps. The rails and the Metal5 straps would hide the cells.
set hidden {}
foreach layer {Metal1 Metal5 Via1 Via2 Via3 Via4 TopVia1} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 800 {*}$hidden $::env(IMAGE)
