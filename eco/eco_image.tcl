foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# AREA AROUND THE DECODE
# A square of IMAGE_SIZE um centred on the clear's decode gate (IMAGE_CELL), where the new cells
# and their wires are densest
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set centre [$block findInst $::env(IMAGE_CELL)]
if {$centre eq "NULL"} {
    error "no instance $::env(IMAGE_CELL) in $::env(IMAGE_DEF)"
}
set box [$centre getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
set half [expr {$::env(IMAGE_SIZE) / 2.0}]
set area [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
set count 0
foreach inst [$block getInsts] {
    if {![string match "eco_*" [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] / $unit >= [lindex $area 0] && [$box xMax] / $unit <= [lindex $area 2]
        && [$box yMin] / $unit >= [lindex $area 1] && [$box yMax] / $unit <= [lindex $area 3]} {
        incr count
    }
}
puts "eco image: $area um, $count eco cells inside"

save_image -area $area -width 800 \
    -display_option [list "Nets/Power" false] \
    -display_option [list "Nets/Ground" false] \
    -display_option [list "Misc/Detailed view" true] \
    $::env(IMAGE)
