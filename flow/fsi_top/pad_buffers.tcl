# PAD BUFFERS
# A pad's core pin drives the whole net to its loads. In a trial layout scan_in[9]'s pad reached
# 1.294 ns of slew (limit 1.2 ns) on a net to loads 2,435 um away, so a pad net that reaches
# farther than 1,000 um gets a buffer in the first rows inside the core next to its pad: an input
# pad then drives only that buffer, and an output pad is driven by one. Shorter nets, among them
# the ADC lanes and frames whose pads line the partitions' corners, stay as synthesis left them.
# The short net between pad and buffer, and every port net (pad to bond pad), is kept as it is by
# later repair, which has no rows to place buffers in out there.
set pad_block [ord::get_db_block]
set pad_core [$pad_block getCoreArea]
set pad_reach [ord::microns_to_dbu 1000.0]
set pad_inset [ord::microns_to_dbu 6.0]
set pad_buffer_cell sg13g2_buf_8

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc pad_pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# The point inside the core nearest to a pad pin, pad_inset from the core's edge
proc pad_core_point {xy core inset} {
    lassign $xy x y
    set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x))}]
    set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, $y))}]
    list $x $y
}

set buffered 0
foreach inst [$pad_block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_IOPad(In|Out)} $master -> direction]} {
        continue
    }
    set pad_pin [$inst findITerm pad]
    set port_net [$pad_pin getNet]
    if {$port_net ne "NULL"} {
        $port_net setDoNotTouch 1
    }
    set core_pin [$inst findITerm [expr {$direction eq "In" ? "p2c" : "c2p"}]]
    set net [$core_pin getNet]
    if {$net eq "NULL" || [lsearch -exact $clock_ports [$port_net getName]] >= 0} {
        continue
    }

    set pad_xy [pad_pin_xy $core_pin]
    set reach 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        lassign [pad_pin_xy $iterm] x y
        set reach [expr {max($reach, abs($x - [lindex $pad_xy 0]) + abs($y - [lindex $pad_xy 1]))}]
    }
    if {$reach <= $pad_reach} {
        continue
    }

    lassign [pad_core_point $pad_xy $pad_core $pad_inset] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set name [string map {. _} [$inst getName]]
    if {$direction eq "In"} {
        insert_buffer -net [$net getName] -buffer_cell $pad_buffer_cell -location $location \
            -buffer_name ${name}_core_buffer -net_name ${name}_core
        set short_net [$core_pin getNet]
    } else {
        insert_buffer -load_pins [list [$inst getName]/c2p] -buffer_cell $pad_buffer_cell \
            -location $location -buffer_name ${name}_core_buffer -net_name ${name}_core
        set short_net [$core_pin getNet]
    }
    $short_net setDoNotTouch 1
    incr buffered
    puts [format "pad buffer: %s, loads up to %.0f um away" [$inst getName] [ord::dbu_to_microns $reach]]
}
puts "pad buffer: $buffered pad nets buffered"
