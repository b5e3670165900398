# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1, horizontal Metal5 and vertical TopMetal1 straps. The TopMetal1 straps are the
# partition's supply pins, where the top's TopMetal2 grid lands. Metal5 is parallel to the
# rails, so the rails connect straight up to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 30.24 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on vertical Metal4. The core's Metal5 straps run
# across the macros every 30.24 um, which crosses the 38.8 um VDD! segment at least once, and
# this grid drops the vias onto them.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 Metal5}
