# SRAM BLOCK
# The four sweep buffer SRAMs form a block of two rows of two at the west end of the south edge.
# The lower row is flush with the core edge and mirrored (MX) so that its pins face up, the upper
# row stays R0 with its pins down, and both face one band that holds the SRAM interface
# registers. Each buffer takes a column, so its two halves share the band between them.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($micron)}]
set core_y [expr {[$core yMin] / double($micron)}]

set sram_width 416.64
set sram_height 118.78
set column_gap 9.60                     ;# 20 sites, no rows
set row_height 3.78
set band_rows 33                        ;# 124.74 um of rows between the two SRAM rows

set lower_y $core_y
set upper_y [expr {$core_y + ceil($sram_height / $row_height) * $row_height + $band_rows * $row_height}]

set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} continue
    set name [$inst getName]
    if {![regexp {u_sram_b([01])_h([01])} $name -> buffer half]} {
        utl::error FLW 902 "SRAM $name is not one of the sweep buffer halves."
    }
    set x [expr {$core_x + $buffer * ($sram_width + $column_gap)}]
    if {$half == 0} {
        place_macro -macro_name $name -location [list $x $lower_y] -orientation MX -exact
    } else {
        place_macro -macro_name $name -location [list $x $upper_y] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 4} {
    utl::error FLW 903 "Found $placed sweep buffer SRAMs, expected 4."
}

# INTERFACE BAND
# The sweep buffer's registers (address, write data, A_DOUT capture) are fenced into the band
# between the two SRAM rows. A_DOUT arrives 5.4 ns after the clock at the slow corner, so its
# register must sit beside the pins; left free, the placer drew some towards their readers.
set band_bottom [expr {$core_y + ceil($sram_height / $row_height) * $row_height}]
set band_top $upper_y
set band_right [expr {$core_x + 2 * $sram_width + $column_gap}]
set region [odb::dbRegion_create $block sram_band]
odb::dbBox_create $region [expr {round($core_x * $micron)}] [expr {round($band_bottom * $micron)}] \
    [expr {round($band_right * $micron)}] [expr {round($band_top * $micron)}]
set fenced {}
foreach inst [$block getInsts] {
    if {[string match "u_sweep_buffer.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
        dict set fenced $inst 1
    }
}

# The gates between A_DOUT and its registers carry no module name, so they are found from the
# SRAM pins forward, up to the first register.
set front {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend front [$iterm getNet] }
    }
}
for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set reader [$iterm getInst]
            if {[[$reader getMaster] isBlock] || [dict exists $fenced $reader]} continue
            if {[[$reader getMaster] isSequential]} continue
            dict set fenced $reader 1
            foreach output [$reader getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
    }
    set front $next
}

foreach inst [dict keys $fenced] {
    $region addInst $inst
}
utl::info FLW 904 "SRAM band holds [dict size $fenced] cells of the sweep buffer."
