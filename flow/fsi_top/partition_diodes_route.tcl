# After detailed routing and the last timing repair: a diode beside every gate on a partition
# output net that has none near it.
#
# The partitions' outputs reach their drivers' drains only through the partition's own upper
# metal, so while the top's lower metals are made, a gate on such a net has no diode unless one
# sits beside it. partition_diodes.tcl puts one beside each such gate before global routing, but
# the repairs after it insert buffers on these nets (sizing, setup and hold), and a buffer placed
# later takes over the partition's net with no diode of its own; a diode that stays on the net
# far from it is joined to it only through the upper metal. The kit's antenna deck cannot see this,
# since it counts a diode from the finished net; the stricter check (make top-antenna) does.
# Here each gate on a partition output net without a diode within DIODE_REACH gets one, only the
# new diodes are legalized, and their nets are routed again.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set reach [ord::microns_to_dbu 10.0]

# Gates without a diode near them, a list of {net gate}
set bare {}
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "fsi_part"} continue
    foreach output [$partition getITerms] {
        if {![$output isOutputSignal]} continue
        set net [$output getNet]
        if {$net eq "NULL"} continue
        set diodes {}
        set gates {}
        foreach sink [$net getITerms] {
            set inst [$sink getInst]
            set master [$inst getMaster]
            if {$master eq $diode_master} {
                lappend diodes [$inst getLocation]
            } elseif {[$sink isInputSignal] && ![$master isBlock] && ![$master isPad]} {
                lappend gates $inst
            }
        }
        foreach gate $gates {
            lassign [$gate getLocation] gate_x gate_y
            set near 0
            foreach location $diodes {
                lassign $location diode_x diode_y
                if {abs($diode_x - $gate_x) + abs($diode_y - $gate_y) <= $reach} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                lappend bare [list $net $gate]
            }
        }
    }
}
utl::info FLW 923 "Partition output gates without a diode beside them after routing: [llength $bare]."

if {[llength $bare] > 0} {
    # Every placed cell keeps its place; only the new diodes are legalized.
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    global_route -start_incremental
    set touched {}
    set index 0
    foreach pair $bare {
        lassign $pair net gate
        set inst [odb::dbInst_create $block $diode_master "part_route_diode_$index"]
        [$inst findITerm A] connect $net
        $inst setLocation {*}[$gate getLocation]
        $inst setPlacementStatus PLACED
        if {[lsearch -exact $touched $net] < 0} {
            lappend touched $net
        }
        incr index
    }
    global_connect
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
    detailed_route {*}$route_args
    check_placement -verbose
    utl::info FLW 924 "Diodes added after routing: $index on [llength $touched] nets."
}
