# The partitions' abstracts carry no antenna values, so a top wire from a partition output to a
# gate is charged with no driver diffusion that the antenna repair can see. Each such gate gets a
# diode beside it. The partitions' inputs have diodes of their own inside.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

set added 0
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "fsi_part"} continue
    foreach output [$partition getITerms] {
        if {![$output isOutputSignal]} continue
        set net [$output getNet]
        if {$net eq "NULL"} continue
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set gate [$sink getInst]
            if {[[$gate getMaster] isBlock] || [[$gate getMaster] isPad]} continue
            set name "part_diode_$added"
            set inst [odb::dbInst_create $block $diode $name]
            [$inst findITerm A] connect $net
            $inst setLocation {*}[$gate getLocation]
            $inst setPlacementStatus PLACED
            incr added
        }
    }
}
utl::info FLW 922 "Partition output diodes: $added gates."

global_connect
detailed_placement
check_placement -verbose
