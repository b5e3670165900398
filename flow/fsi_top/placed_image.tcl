set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $srams/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $::env(PART_VIEWS)/fsi_part.lef
read_def $::env(TOP_DEF)

# Pads, partitions, SRAMs and the placed cells; wires and the supply grid stay off.
save_image -width 800 \
    -display_option [list "Shape Types/Routing/*" false] \
    -display_option [list "Nets/*" false] \
    -display_option [list "Misc/Detailed view" true] \
    $::env(IMAGE)
