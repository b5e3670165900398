set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# A scan pin is a port, or INSTANCE/PIN where a pad cell stands between the port and the core.
proc scan_pin_term {block name} {
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    } else {
        set term [$block findBTerm $name]
    }
    if {$term eq "NULL"} {
        utl::error FLW 913 "Scan pin $name not found."
    }
    return $term
}

proc scan_pin_net {block name} {
    set term [scan_pin_term $block $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [string map {/ _ . _} $name]]
        $term connect $net
    }
    return $net
}

# The source of a clock net through buffers and inverters, as {name inverted}.
proc scan_clock_root {net} {
    set inverted 0
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inverted]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [list [$net getName] $inverted] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(inv|buf)_} $master -> kind]} {
            if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [list [$inst getName] $inverted]
    }
    return [list [$net getName] $inverted]
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_pin_center {block name} {
    set term [scan_pin_term $block $name]
    if {[string match *dbITerm* $term]} {
        return [scan_center [$term getInst]]
    }
    foreach pin [$term getBPins] {
        set box [$pin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set die [$block getDieArea]
    return [list [expr {([$die xMin] + [$die xMax]) / 2}] [$die yMin]]
}

# A buffer beside a pad cell stands at the nearest point of the core.
proc scan_buffer_place {block location} {
    set core [$block getCoreArea]
    lassign $location x y
    list [expr {min(max($x, [$core xMin]), [$core xMax] - 5000)}] [expr {min(max($y, [$core yMin]), [$core yMax] - 5000)}]
}

# Greedy nearest-neighbour order, from a start point.
proc scan_order {insts start} {
    set left {}
    foreach inst $insts { dict set left $inst [scan_center $inst] }
    set order {}
    lassign $start x y
    while {[dict size $left]} {
        set best ""
        set best_distance 0
        dict for {inst center} $left {
            lassign $center cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        lappend order $best
        lassign [dict get $left $best] x y
        dict unset left $best
    }
    return $order
}

proc scan_q_net {block inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc scan_buffer {block db name input output location} {
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    # Repair would otherwise remove the port's own buffer.
    $buffer setDoNotTouch 1
    return $buffer
}

# GROUPS
# Each chain stays on one clock tree, so none needs a lockup latch. Chain 0 takes the flops whose
# clock comes from a root that matches SCAN_CHAIN0_ROOT (in a partition, by default, every root
# but the core_clk port, that is the adc_clk side of the scan clock mux), and chain 1 the rest.
set scan_in_pins [expr {[info exists ::env(SCAN_IN)] ? $::env(SCAN_IN) : {scan_in[0] scan_in[1]}}]
set scan_out_pins [expr {[info exists ::env(SCAN_OUT)] ? $::env(SCAN_OUT) : {scan_out[0] scan_out[1]}}]
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdfrbp_[0-9]+$} [[$inst getMaster] getName]]} continue
    lassign [scan_clock_root [[$inst findITerm CLK] getNet]] root inverted
    if {[info exists ::env(SCAN_CHAIN0_ROOT)]} {
        set chain [expr {[string match $::env(SCAN_CHAIN0_ROOT) $root] ? 0 : 1}]
    } else {
        set chain [expr {$root eq "core_clk" ? 1 : 0}]
    }
    dict lappend groups $chain,$inverted $inst
}

# STITCHING
# In each chain the falling-edge flops come first, then the rest, each group in nearest-neighbour
# order from the scan_in pin.
set lengths {}
foreach chain {0 1} {
    set in_pin [lindex $scan_in_pins $chain]
    set out_pin [lindex $scan_out_pins $chain]
    set in_location [scan_pin_center $block $in_pin]
    set start $in_location
    set order {}
    foreach inverted {1 0} {
        if {![dict exists $groups $chain,$inverted]} continue
        set part [scan_order [dict get $groups $chain,$inverted] $start]
        lappend order {*}$part
        set start [scan_center [lindex $part end]]
    }
    if {![llength $order]} {
        utl::error FLW 911 "Scan chain $chain has no flops."
    }

    # A chain must not end on the first stage of a synchronizer, so such a flop moves back one place.
    set last [lindex $order end]
    if {[string match "*stage1*" [$last getName]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # Port buffers stand at their pins, and repair buffers the long wire to the chain.
    # scan_in through a buffer to the first flop
    set in_port [scan_pin_net $block $in_pin]
    set in_net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    scan_buffer $block $db "scan_in_${chain}_buffer" $in_port $in_net [scan_buffer_place $block $in_location]
    set previous $in_net
    foreach inst $order {
        set iterm [$inst findITerm SCD]
        $iterm disconnect
        $iterm connect $previous
        set previous [scan_q_net $block $inst]
    }

    # Last Q through a buffer to scan_out, replacing the tie that held it low
    set out_term [scan_pin_term $block $out_pin]
    set tie_net [$out_term getNet]
    if {$tie_net ne "NULL"} {
        $out_term disconnect
        if {![llength [$tie_net getBTerms]]} {
            set readers 0
            foreach iterm [$tie_net getITerms] {
                if {![$iterm isOutputSignal]} { incr readers }
            }
            if {$readers == 0} {
                foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
                odb::dbNet_destroy $tie_net
            }
        }
    }
    set out_net [odb::dbNet_create $block "scan_out_${chain}_buffered"]
    $out_term connect $out_net
    scan_buffer $block $db "scan_out_${chain}_buffer" $previous $out_net [scan_buffer_place $block [scan_pin_center $block $out_pin]]

    lappend lengths [llength $order]
}

utl::info FLW 912 "Scan chains stitched: [join $lengths { and }] flops."
