# The level above sees this block as an abstract without antenna values, so its wires into the
# input pins could break the antenna rule unseen. Each input gets a diode beside its pin.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set width [$diode getWidth]
set height [$diode getHeight]

set added 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]

    set name "port_diode_[regsub -all {[\[\]]} [$bterm getName] _]"
    set inst [odb::dbInst_create $block $diode $name]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr added
}
utl::info FLW 921 "Port diodes: $added inputs."

global_connect
detailed_placement
check_placement -verbose
