source [file join [file dirname [info script]] eco_steps.tcl]
set ::eco_new_cells {}
set ::eco_prefix eco12_
set ::eco_locked_new {}

# NEW REGISTERS
# A scan flop named as synthesis names the register, so that equivalence pairs it with the RTL,
# on the clock, reset and scan enable nets of a released flop of the same domain. Its scan input
# is left open until the stitching.
proc eco12_flop {register net_name neighbour inputs {clock ""}} {
    set master [$::eco_db findMaster sg13g2_sdfrbp_1]
    set inst [odb::dbInst_create $::eco_block $master $register]
    foreach pin {CLK RESET_B SCE} {
        [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
    }
    if {$clock ne ""} {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $clock
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {[eco12_sinks $clock_net] > $::eco12_max_fanout} {
        utl::error FLW 959 "ECO: [$clock_net getName] would drive [eco12_sinks $clock_net] sinks."
    }
    dict for {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $::eco_block $net_name]
    [$inst findITerm Q] connect $net
    lappend ::eco_new_cells $inst
    lappend ::eco12_flops $inst
    return $inst
}

# Liberty's fanout limit, which binds the clock tree's leaves too
set ::eco12_max_fanout 8

proc eco12_sinks {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr sinks }
    }
    return $sinks
}

# The leaf of the neighbour's clock tree nearest to it that can take count more sinks. Leaves are
# the nets clknet_leaf_N_ROOT of the tree builder, and a tree's leaves share ROOT.
proc eco12_leaf {neighbour count} {
    set own [[$neighbour findITerm CLK] getNet]
    if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$own getName] -> root]} {
        utl::error FLW 960 "ECO: [$neighbour getName] is not clocked from a leaf ([$own getName])."
    }
    set origin [$neighbour getLocation]
    set best ""
    foreach net [$::eco_block getNets] {
        if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> net_root] || $net_root ne $root} continue
        if {[eco12_sinks $net] + $count > $::eco12_max_fanout} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set place [[$iterm getInst] getLocation]
            set distance [expr {abs([lindex $place 0] - [lindex $origin 0]) + abs([lindex $place 1] - [lindex $origin 1])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 961 "ECO: no leaf of [$own getName]'s tree has room for $count sinks."
    }
    utl::report "ECO: [$best getName] takes $count new sinks, [expr {$best_distance / 1000.0}] um from [$neighbour getName]"
    return $best
}

proc eco12_q {inst} {
    [$inst findITerm Q] getNet
}

# A released gate by its master and the nets on two of its input pins
proc eco12_find_gate {master pins} {
    set found {}
    lassign $pins first_pin first_net
    foreach iterm [$first_net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $master || [[$iterm getMTerm] getName] ne $first_pin} continue
        set match 1
        dict for {pin net} $pins {
            set other [$inst findITerm $pin]
            if {$other eq "NULL" || [$other getNet] ne $net} { set match 0 }
        }
        if {$match} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        utl::error FLW 950 "ECO: [llength $found] cells $master match the pins $pins."
    }
    return [lindex $found 0]
}

proc eco12_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    utl::error FLW 951 "ECO: [$inst getName] has no output net."
}

# SCAN CHAINS
# A chain is traced from its scan_in port: each net leads to the SCD pin of the next flop, or
# through the hold buffers that the flow put in the chain.
proc eco12_chain_next {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
            }
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set inputs 0
                set output ""
                foreach pin [$inst getITerms] {
                    if {[$pin isInputSignal]} { incr inputs }
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set output [$pin getNet] }
                }
                if {$inputs == 1 && $output ne ""} { lappend next $output }
            }
        }
        set frontier $next
    }
    return ""
}

proc eco12_chains {} {
    set chains {}
    foreach bterm [$::eco_block getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
        set members {}
        set flop [eco12_chain_next [$bterm getNet]]
        while {$flop ne ""} {
            lappend members $flop
            if {[llength $members] > 100000} {
                utl::error FLW 952 "ECO: scan chain $chain does not end."
            }
            set flop [eco12_chain_next [eco12_q $flop]]
        }
        dict set chains $chain $members
    }
    if {[dict size $chains] == 0} {
        utl::error FLW 953 "ECO: no scan_in port found."
    }
    return $chains
}

proc eco12_chain_of {chains inst} {
    dict for {chain members} $chains {
        if {[lsearch -exact $members $inst] >= 0} { return $chain }
    }
    utl::error FLW 954 "ECO: [$inst getName] is in no scan chain."
}

# The new flops go in front of a released flop of their own domain, in the order given.
proc eco12_stitch {anchor flops} {
    set scan_in [[$anchor findITerm SCD] getNet]
    foreach flop $flops {
        [$flop findITerm SCD] connect $scan_in
        set scan_in [eco12_q $flop]
    }
    [$anchor findITerm SCD] disconnect
    [$anchor findITerm SCD] connect $scan_in
}

proc eco12_report_chains {label chains} {
    set ::eco12_chain_lengths($label) {}
    dict for {chain members} $chains {
        puts "ECO scan chain $chain, $label: [llength $members] flops"
        dict set ::eco12_chain_lengths($label) $chain [llength $members]
    }
}

# PLACEMENT OF A SYNCHRONIZER
# Both stages abut in one row, in the free span nearest to the target, before the legalizer runs;
# they are locked while it places the other new cells.
proc eco12_row_spans {row} {
    set box [$row getBBox]
    set spans {}
    set skip {}
    foreach inst $::eco_new_cells {
        if {[lsearch -exact $::eco_locked_new $inst] < 0} { dict set skip [$inst getName] 1 }
    }
    foreach inst [$::eco_block getInsts] {
        if {[dict exists $skip [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
        set cell [$inst getBBox]
        if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
        if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]} continue
        lappend spans [list [$cell xMin] [$cell xMax]]
    }
    foreach blockage [$::eco_block getBlockages] {
        set area [$blockage getBBox]
        if {[$area yMax] <= [$box yMin] || [$area yMin] >= [$box yMax]} continue
        lappend spans [list [$area xMin] [$area xMax]]
    }
    lsort -integer -index 0 $spans
}

proc eco12_place_pair {first second x y} {
    set width [expr {[[$first getMaster] getWidth] + [[$second getMaster] getWidth]}]
    set best ""
    foreach row [$::eco_block getRows] {
        set box [$row getBBox]
        set dy [expr {abs([$box yMin] - $y)}]
        if {$dy > 40000} continue
        set site [[$row getSite] getWidth]
        set origin [$box xMin]
        set free_from $origin
        foreach span [concat [eco12_row_spans $row] [list [list [$box xMax] [$box xMax]]]] {
            lassign $span low high
            if {$low - $free_from >= $width} {
                set place [expr {max($free_from, min($low - $width, $x - $width / 2))}]
                set place [expr {$origin + (($place - $origin + $site - 1) / $site) * $site}]
                if {$place + $width <= $low} {
                    set cost [expr {abs($place + $width / 2 - $x) + $dy}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $place [$box yMin] [$row getOrient]]
                    }
                }
            }
            set free_from [expr {max($free_from, $high)}]
        }
    }
    if {$best eq ""} {
        utl::error FLW 955 "ECO: no free span of $width for [$first getName] near $x $y."
    }
    lassign $best cost place row_y orient
    foreach inst [list $first $second] {
        $inst setOrient $orient
        $inst setLocation $place $row_y
        $inst setPlacementStatus LOCKED
        lappend ::eco_locked_new $inst
        set place [expr {$place + [[$inst getMaster] getWidth]}]
    }
    puts "ECO pair [$first getName] and [$second getName] at [$first getLocation], [format %.1f [expr {$cost / 1000.0}]] um from the target"
}

proc eco12_pair_check {first second} {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a yMin] != [$b yMin] || [$a xMax] != [$b xMin]} {
        utl::error FLW 956 "ECO: [$first getName] and [$second getName] do not abut."
    }
    puts "ECO pair [$first getName] and [$second getName] abut in the row at [$a yMin]"
}

# The released place of the cells that the new ones serve, as the target of a pair
proc eco12_center_of {insts} {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        lassign [eco_center $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [expr {round($sx / [llength $insts])}] [expr {round($sy / [llength $insts])}]
}

# As eco_place, with the pairs placed first. Each call of the legalizer sees the pairs locked.
proc eco12_place {pairs} {
    set ::eco_fillers {}
    foreach inst [$::eco_block getInsts] {
        if {![eco_is_filler $inst]} continue
        lappend ::eco_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
    }
    eco_place_targets
    foreach pair $pairs {
        lassign $pair first second target
        $first setPlacementStatus NONE
        $second setPlacementStatus NONE
        eco12_place_pair $first $second {*}$target
    }
    eco_lock_release
    detailed_placement
    eco_unlock_release
    foreach inst $::eco_locked_new { $inst setPlacementStatus PLACED }
    check_placement -verbose
    eco_check_unmoved placement
    foreach pair $pairs {
        eco12_pair_check {*}[lrange $pair 0 1]
    }
    foreach inst $::eco_new_cells {
        puts "ECO cell [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
    }
}

# REPAIR
# As eco_repair, with the repair's own cells and nets under this release's prefix
proc eco_repair {} {
    eco_timing routed
    set held [eco_hold_nets]
    eco_lock_release
    source [eco_env ECO_REPAIR_HOOK]
    eco_unlock_release
    foreach net $held { $net setDoNotTouch 0 }
    set names {}
    foreach inst $::eco_new_cells { dict set names [$inst getName] 1 }
    foreach inst [$::eco_block getInsts] {
        set name [$inst getName]
        if {[dict exists $::eco_release_cells $name] || [dict exists $names $name]} continue
        if {![string match $::eco_prefix* $name]} {
            $inst rename $::eco_prefix$name
        }
        lappend ::eco_new_cells $inst
    }
    foreach net [$::eco_block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [dict exists $::eco_release_wires $name] || [string match $::eco_prefix* $name]} continue
        if {[lsearch -exact $::eco12_flop_nets $name] >= 0} continue
        $net rename $::eco_prefix$name
    }
    eco_check_unmoved repair
    eco_timing repaired
    eco_route_check repair
}

# TIMING WITHOUT EDITED REGISTERS
# The top has no edit: the register columns then repeat the whole design's figures.
rename eco_timing eco_timing_registers
proc eco_timing {label} {
    if {[llength $::eco_counters]} {
        eco_timing_registers $label
        return
    }
    set spec [eco_env ECO_WORK_DIR]/$label.spef
    extract_parasitics -ext_model_file [eco_env RCX_RULES] {*}[eco_env_or ECO_EXTRACT_OPTIONS ""]
    write_spef $spec
    read_spef $spec
    puts "ECO timing, $label"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    lappend ::eco_timing [list $label $setup $hold $setup $hold]
}

# REPORT
# The shared report, with this release's script and the chain lengths added
proc eco12_report {level script} {
    eco_report $level
    set report [eco_env ECO_REPORT]
    set file [open $report]
    set text [read $file]
    close $file
    set text [string map [list "generated by eco/${level}_eco.tcl" "generated by $script" \
        "D pins of the cleared counters" "D pins of the edited and new registers"] $text]
    set file [open $report w]
    puts -nonewline $file $text
    if {[array exists ::eco12_chain_lengths]} {
        puts $file ""
        puts $file "scan chains (flops): before and after the stitching"
        dict for {chain length} $::eco12_chain_lengths(before) {
            puts $file [format "  chain %-3s %6d %6d" $chain $length [dict get $::eco12_chain_lengths(after) $chain]]
        }
        puts $file "new flops: [llength $::eco12_flops]"
        foreach inst $::eco12_flops {
            puts $file "  [$inst getName] clock [[[$inst findITerm CLK] getNet] getName]"
        }
    }
    close $file
}
set ::eco12_flops {}
set ::eco12_flop_nets {}
