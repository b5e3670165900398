# ADC PINS
# The ADC pins sit at the north-west corner, where the ADC's pads are: adc_clk and four lanes on
# the north edge, adc_frame and eight lanes on the west edge. adc_clk and adc_frame are nearest
# the corner, and the lanes follow at 10 um.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($micron)}]

set north_pins {adc_clk adc_lane[0] adc_lane[1] adc_lane[2] adc_lane[3]}
set west_pins {adc_frame adc_lane[4] adc_lane[5] adc_lane[6] adc_lane[7] adc_lane[8] adc_lane[9] adc_lane[10] adc_lane[11]}

set offset 20.0
foreach pin $north_pins {
    place_pin -pin_name $pin -layer Metal2 -location [list $offset $die_top] -force_to_die_boundary
    set offset [expr {$offset + 10.0}]
}
set offset 20.0
foreach pin $west_pins {
    place_pin -pin_name $pin -layer Metal3 -location [list 0.0 [expr {$die_top - $offset}]] -force_to_die_boundary
    set offset [expr {$offset + 10.0}]
}

# INNER CORNER PINS
# core_clk and rst_n sit at the east end of the south edge, the inner corner nearest the clock
# hub. Every other pin goes on the south edge between the SRAM block and that corner, where
# place_pins orders them by the placed logic.
set die_right [expr {[[$block getDieArea] xMax] / double($micron)}]
place_pin -pin_name core_clk -layer Metal4 -location [list [expr {$die_right - 20.0}] 0.0] -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal4 -location [list [expr {$die_right - 30.0}] 0.0] -force_to_die_boundary

set spine_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(adc_|core_clk$|rst_n$)} $name]} continue
    lappend spine_pins $name
}
set_io_pin_constraint -pin_names $spine_pins -region bottom:860-[expr {$die_right - 40.0}]
