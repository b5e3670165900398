# After detailed routing and the last timing repair: a diode beside every target of
# block_diodes_common.tcl that has none on its net within reach.
#
# The repairs after global routing and after detailed routing insert buffers on these nets
# (sizing, setup and hold), and a buffer placed later takes over the partition's net, or drives the
# block's pin, with no diode of its own; a diode left on the net far from it is joined to it only
# through upper metal. Here each such target gets a diode, only the new diodes are legalized (every
# other cell keeps its place), and their nets are routed again.
source $::env(BLOCK_DIODES_COMMON_TCL)

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

set bare {}
foreach target [::block_diodes::targets $block $diode_master] {
    if {![::block_diodes::guarded $target $diode_master]} {
        lappend bare $target
    }
}
utl::info FLW 923 "Targets without a diode beside them after routing: [llength $bare]."

if {[llength $bare] > 0} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    global_route -start_incremental
    set created [::block_diodes::create $block $diode_master $bare block_route_diode]
    global_connect
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    lassign [::block_diodes::prune $created] kept removed
    foreach target $removed {
        utl::info FLW 925 "No site within reach of [::block_diodes::describe $target]: no diode."
    }
    set touched {}
    foreach pair $kept {
        set net [lindex $pair 1 2]
        if {[lsearch -exact $touched $net] < 0} {
            lappend touched $net
        }
    }
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    check_placement -verbose
    utl::info FLW 924 "Diodes added after routing: [::block_diodes::count $kept gate] at gates,\
 [::block_diodes::count $kept pin] at block inputs, on [llength $touched] nets;\
 [llength $removed] pins without a row near."
}
