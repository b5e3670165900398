# Before global routing: a diode beside every pin that the top's antenna repair cannot judge, that
# is every gate on a partition output net and every signal input of a partition or an SRAM
# (block_diodes_common.tcl says why). Each is placed at its gate or just outside the block's edge
# at the pin, and legalized with the rest; one that lands beyond its reach is removed again.
source $::env(BLOCK_DIODES_COMMON_TCL)

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

set targets [::block_diodes::targets $block $diode_master]
set created [::block_diodes::create $block $diode_master $targets block_diode]
global_connect
detailed_placement
lassign [::block_diodes::prune $created] kept removed
foreach target $removed {
    utl::info FLW 925 "No site within reach of [::block_diodes::describe $target]: no diode."
}
utl::info FLW 922 "Block diodes: [::block_diodes::count $kept gate] gates on partition outputs,\
 [::block_diodes::count $kept pin] block inputs, [llength $removed] pins without a row near."
check_placement -verbose
