# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# A TopMetal1 and TopMetal2 ring fed by the core supply pads, Metal1 rails in the rows, TopMetal1
# straps down the spine and TopMetal2 straps across the whole core, over the partitions too.
set ring_width 10.0
set ring_offset 4.5
# The VDD and VSS rings are wider than 5.0 um and run side by side the whole core's length, so
# they keep 5.0 um apart (TM2.bR: lines wider than 5.0 um over a run of more than 50 um).
set ring_spacing 5.0
set tm1_width 2.2
# The whole core's current runs along the TopMetal2 straps to the ring. At 2.2 um they read a
# static drop of 2.01% (limit 2%) at partition 1, so they are 4.0 um wide.
set tm2_width 4.0
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Strap offsets
# A strap and the ring are both wider than 2.5 um, so they need 5.0 um between them (TM1.bR,
# TM2.bR). The ring lies ring_offset outside the core and the straps end inside it, so each end
# strap must keep 5.0 - ring_offset from the core's edge. The offset is measured to a strap's
# centre, and VDD and VSS straps alternate at half the pitch. The straps are centred in the core,
# with as many as fit that clearance: n = floor((span - width - 2 clearance) / step) + 1, and
# offset = width / 2 + (span - width - (n - 1) step) / 2.
proc centred_strap_offset {span width step clearance} {
    set count [expr {int(floor(($span - $width - 2.0 * $clearance) / $step)) + 1}]
    set offset [expr {$width / 2.0 + ($span - $width - ($count - 1) * $step) / 2.0}]
    return [expr {round($offset * 100.0) / 100.0}]
}

set core [[ord::get_db_block] getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set strap_clearance [expr {5.0 - $ring_offset}]
set tm1_pitch 75.6
set tm2_pitch 37.8
set tm1_offset [centred_strap_offset $core_width $tm1_width [expr {$tm1_pitch / 2.0}] $strap_clearance]
set tm2_offset [centred_strap_offset $core_height $tm2_width [expr {$tm2_pitch / 2.0}] $strap_clearance]
puts "core grid: TopMetal1 offset $tm1_offset um over $core_width um, TopMetal2 offset $tm2_offset um over $core_height um"

add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset $tm2_offset \
    -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Each partition brings its own grid with supply pins on TopMetal1. The top's TopMetal2 straps
# cross those pins and are joined to them by vias alone.
define_pdn_grid -name partitions -macro -cells fsi_part -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAMS
# The SRAM supply pins run upright on Metal4, out of reach of the core grid. Metal5 straps across
# each macro pick them up and join the TopMetal1 straps above.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
    -grid_over_boundary -halo 4.0
add_pdn_stripe -grid srams -layer Metal5 -width 2.2 -pitch 10.0 -offset 5.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

