set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set centre_x [expr {($core_left + $core_right) / 2.0}]

proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

proc fence {name box cells} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts "floorplan: [llength $cells] cells fenced in $name"
}

# PARTITIONS
# u_part0 to u_part3 fill the NW, NE, SW and SE corners, mirrored so that every ADC port
# lies at its outer corner and the spine-facing pins at the inner one.
set partitions [instances_of fsi_part]
if {[llength $partitions] != 4} {
    error "expected four partitions, found [llength $partitions]"
}
lassign [size_of [lindex $partitions 0]] part_width part_height
set spine_bottom [expr {$core_bottom + $part_height}]
set spine_top [expr {$core_top - $part_height}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]
set channel_left [expr {$core_left + $part_width}]
set channel_right [expr {$core_right - $part_width}]
puts "floorplan: spine [format %.1f [expr {$spine_top - $spine_bottom}]] um high, channel [format %.1f [expr {$channel_right - $channel_left}]] um wide"

foreach inst $partitions x [list $core_left $channel_right $core_left $channel_right] \
        y [list $spine_top $spine_top $core_bottom $core_bottom] orientation {R0 MY MX R180} {
    place_fixed $inst $x $y $orientation
}

# SPINE MACROS
# The reference buffers sit along the north edge of the spine, pins down toward the logic, one
# each side of the centre, clear of the partitions' pin fields near the channel.
set macro_gap 20.0
set reference_srams [instances_of RM_IHPSG13_1P_64x64*]
lassign [size_of [lindex $reference_srams 0]] sram_width sram_height
set sram_y [expr {$spine_top - $macro_gap - $sram_height}]
place_fixed [lindex $reference_srams 0] [expr {$core_left + 40.0}] $sram_y R0
place_fixed [lindex $reference_srams 1] [expr {$core_right - 40.0 - $sram_width}] $sram_y R0

# The result buffer sits below the clock hub with its pins up, toward the ring logic.
set result_sram [instances_of RM_IHPSG13_1P_256x32*]
lassign [size_of $result_sram] result_width result_height
set hub_half_height 30.0
set result_y [expr {$spine_middle - $hub_half_height - $macro_gap - $result_height}]
place_fixed $result_sram [expr {$centre_x - $result_width / 2.0}] $result_y MX

# CLOCK HUB
# A fence at the centre of the spine keeps the root gates and their enable registers where the
# four partitions' core_clk pins are equally far.
set hub_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^u_clock_hub[./]} [$inst getName]]} {
        lappend hub_cells $inst
    }
}
fence clock_hub [list [expr {$centre_x - 50.0}] [expr {$spine_middle - $hub_half_height}] \
    [expr {$centre_x + 50.0}] [expr {$spine_middle + $hub_half_height}]] $hub_cells

# SRAM READ REGISTERS
# Clock to A_DOUT takes 5.1 to 5.4 ns at the slow corner, so the registers that take the read
# data, directly or behind up to two gates, are fenced in a band along the macro's pin edge.
proc registers_behind {net depth} {
    set found {}
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
            continue
        }
        set inst [$sink getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend found $inst
        } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[registers_behind [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

set band 16.0
foreach sram [concat $reference_srams $result_sram] {
    set readers {}
    foreach iterm [$sram getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend readers {*}[registers_behind [$iterm getNet] 2]
        }
    }
    set box [$sram getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    if {[$sram getOrient] eq "MX"} {
        set edge [ord::dbu_to_microns [$box yMax]]
        set rows [list $left [expr {$edge + 1.0}] $right [expr {$edge + 1.0 + $band}]]
    } else {
        set edge [ord::dbu_to_microns [$box yMin]]
        set rows [list $left [expr {$edge - 1.0 - $band}] $right [expr {$edge - 1.0}]]
    }
    fence [string map {. _} [$sram getName]]_read $rows [lsort -unique $readers]
}

# CHANNELS
# The channels between the partitions carry the control nets from mid-north to the spine. Soft
# blockages keep logic out of them and leave room for repair buffers.
create_blockage -region [list $channel_left $spine_top $channel_right $core_top] -soft
create_blockage -region [list $channel_left $core_bottom $channel_right $spine_bottom] -soft

# PAD SITES
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PAD SLOTS
# Each side holds slots of one pad width between the corner cells, counted from its west or
# south end. Signal pads take slots; supply pads go into the gaps between them.
set die [$block getDieArea]
set die_size [ord::dbu_to_microns [$die dx]]
set pad_width $::env(IO_WIDTH)
set row_start [expr {$io_offset + $::env(IO_LENGTH)}]
set slots [expr {int(($die_size - 2 * $row_start) / $pad_width)}]
set middle_slot [expr {$slots / 2}]
puts "floorplan: $slots pad slots a side"

proc pad_of_port {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    foreach iterm [[$port getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "port $name has no pad"
}

proc ports_matching {pattern} {
    set names {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$port getName]]} {
            lappend names [$port getName]
        }
    }
    return [lsort -dictionary $names]
}

array set slot_pad {}

# Control pads, west to east along the north edge, with the trigger at the head of the channel
set control_west {ring_in[0] ring_in[1] ring_in[2] ring_in[3] ring_in_frame ring_clk rst_n sweep_trig}
set control_east {core_clk sweep_dir result_ready ring_out_frame ring_out[3] ring_out[2] ring_out[1] ring_out[0]}
set slot [expr {$middle_slot - [llength $control_west]}]
foreach name [concat $control_west $control_east] {
    set slot_pad(north,$slot) [pad_of_port $name]
    incr slot
}

# Test pads at the spine, scan inputs west and scan outputs east
foreach {side enable direction} {west scan_en scan_in east test_mode scan_out} {
    set names [ports_matching [string cat $direction {\[*\]}]]
    set half [expr {[llength $names] / 2}]
    set ordered [concat [lrange $names 0 [expr {$half - 1}]] $enable [lrange $names $half end]]
    set slot [expr {$middle_slot - [llength $ordered] / 2 - 1}]
    foreach name $ordered {
        set slot_pad($side,$slot) [pad_of_port $name]
        incr slot
    }
}

# ADC pads follow the partition pins that they drive: each goes to the side of its pin's edge,
# ranked from the corner as the pins are.
foreach inst $partitions {
    set ranked {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match adc_* $pin] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pad ""
        foreach other [[$iterm getNet] getITerms] {
            if {[string match sg13g2_IOPad* [[[$other getInst] getMaster] getName]]} {
                set pad [$other getInst]
            }
        }
        if {$pad eq ""} {
            error "[$inst getName]/$pin is not driven by a pad"
        }
        set shape [$iterm getBBox]
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {abs($y - [$core yMax]) < 1000} {
            set side north
        } elseif {abs($y - [$core yMin]) < 1000} {
            set side south
        } elseif {abs($x - [$core xMin]) < 1000} {
            set side west
        } elseif {abs($x - [$core xMax]) < 1000} {
            set side east
        } else {
            error "[$inst getName]/$pin does not face the pad ring"
        }
        if {$side in {north south}} {
            set from_low [expr {$x - [$core xMin]}]
            set from_high [expr {[$core xMax] - $x}]
        } else {
            set from_low [expr {$y - [$core yMin]}]
            set from_high [expr {[$core yMax] - $y}]
        }
        lappend ranked [list $side [expr {min($from_low, $from_high)}] [expr {$from_low < $from_high}] $pad]
    }
    foreach side {north south west east} {
        set rank 0
        foreach entry [lsort -integer -index 1 [lsearch -all -inline -index 0 $ranked $side]] {
            lassign $entry - - low_end pad
            set slot [expr {$low_end ? $rank : $slots - 1 - $rank}]
            set slot_pad($side,$slot) $pad
            incr rank
        }
    }
}

# SIGNAL PADS
set rows {north IO_NORTH south IO_SOUTH west IO_WEST east IO_EAST}
foreach key [lsort -dictionary [array names slot_pad]] {
    lassign [split $key ,] side slot
    set location [expr {$row_start + $slot * $pad_width}]
    place_pad -row [dict get $rows $side] -location $location [[set slot_pad($key)] getName]
}

# SUPPLY PADS
# Some of the kit's supply pads break spacing rules where they abut another pad, so each supply
# pad keeps a filler on both sides. Each gap between signal pads takes as many as fit. Core
# supply pairs are dealt round the sides first, so that every side feeds the core ring, and the
# I/O supply pairs follow where room is left.
set spacing 20.0
set places {}
foreach side {north east south west} {
    set taken {}
    for {set slot 0} {$slot < $slots} {incr slot} {
        lappend taken [info exists slot_pad($side,$slot)]
    }
    set gaps {}
    set start -1
    for {set slot 0} {$slot <= $slots} {incr slot} {
        set free [expr {$slot < $slots && ![lindex $taken $slot]}]
        if {$free && $start < 0} {
            set start $slot
        } elseif {!$free && $start >= 0} {
            lappend gaps [list $start $slot]
            set start -1
        }
    }
    set side_places {}
    foreach gap $gaps {
        lassign $gap first last
        set low [expr {$row_start + $first * $pad_width}]
        set length [expr {($last - $first) * $pad_width}]
        set count [expr {int(($length - $spacing) / ($pad_width + $spacing))}]
        for {set index 0} {$index < $count} {incr index} {
            set step [expr {$length / double($count)}]
            lappend side_places [expr {round($low + $step * ($index + 0.5) - $pad_width / 2.0)}]
        }
    }
    dict set places $side $side_places
}

set pairs {}
foreach {power ground} {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} {
    set powers [instances_of $power]
    set grounds [instances_of $ground]
    if {[llength $powers] != [llength $grounds]} {
        error "[llength $powers] $power pads against [llength $grounds] $ground pads"
    }
    foreach first $powers second $grounds {
        lappend pairs [list $first $second]
    }
}

set dealt [dict create north {} east {} south {} west {}]
set side_order {north east south west}
set turn 0
foreach pair $pairs {
    set tries 0
    while {1} {
        set side [lindex $side_order [expr {$turn % 4}]]
        incr turn
        if {[llength [dict get $dealt $side]] + 2 <= [llength [dict get $places $side]]} {
            dict lappend dealt $side {*}$pair
            break
        }
        if {[incr tries] > 4} {
            error "no room for supply pads [lmap pad $pair {$pad getName}]"
        }
    }
}

foreach side $side_order {
    set side_places [dict get $places $side]
    set pads [dict get $dealt $side]
    set room [llength $side_places]
    set index 0
    foreach pad $pads {
        set location [lindex $side_places [expr {int(($index + 0.5) * $room / [llength $pads])}]]
        place_pad -row [dict get $rows $side] -location $location [$pad getName]
        incr index
    }
}

# CORNERS AND FILL
place_corners sg13g2_Corner
set io_fill [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fill
}
connect_by_abutment

# BOND PADS
set pad_cells [lmap inst [instances_of sg13g2_IOPad*] {$inst getName}]
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pad_cells -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
set pad_pins {}
foreach name $pad_cells {
    if {[[[ord::get_db_block] findInst $name] findITerm pad] ne "NULL"} {
        lappend pad_pins $name/pad
    }
}
place_io_terminals [get_pins $pad_pins]
remove_io_rows

# Each signal port keeps one pin, on its bond pad, the outermost of its shapes. The router's rule
# check takes no signal port with several pins. Supply ports keep a pin on every supply pad.
foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL"} continue
    set pins [$port getBPins]
    if {[llength $pins] < 2} continue
    set outer ""
    set outer_distance -1
    foreach pin $pins {
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin] - [$die dx] / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin] - [$die dy] / 2}]
        set distance [expr {max(abs($x), abs($y))}]
        if {$distance > $outer_distance} {
            set outer $pin
            set outer_distance $distance
        }
    }
    foreach pin $pins {
        if {$pin ne $outer} {
            odb::dbBPin_destroy $pin
        }
    }
}
