# Diodes beside the pins whose antenna ratio the top's repair cannot judge (sourced by
# block_diodes.tcl before global routing and by block_diodes_route.tcl after the last repair).
#
# Two kinds of pin get a diode of their own, joined to it on the lowest metal:
# - gate: a standard-cell input on a net that a partition output or a pad drives. Neither abstract
#   carries a diffusion, so the driver's drain joins the top's wire only through the block's or
#   the pad's own metal, and the repair counts the net as having no driver at all.
# - pin: a signal input of a hardened block (a partition or an SRAM). A partition's abstract has
#   no gate area, so the repair does not judge the nets into it; an SRAM's own wire already takes
#   up to 41% of the limit before the top adds any.
# A block input whose driver is a standard cell within reach needs none, since the driver's drain
# joins the pin on the lower metals as a diode would (the SRAMs' tied mask and test pins, registers
# beside an SRAM). Clock nets are left out (the tree's leaf buffer drives them from near by), and
# so are nets under don't-touch (the pads' own buffers, which sit at their pads), and nets from
# pads into blocks (the partitions' ADC pins, which face the pad ring with no row between;
# the partition's own diode beside each input guards them). A diode that legalization puts beyond
# its reach is removed again and the pin is named in the log.

namespace eval ::block_diodes {
    variable gate_reach_um 10.0
    variable pin_reach_um 20.0
}

# The targets as a list of {kind iterm net x y}: x and y are where a diode goes, in DBU.
proc ::block_diodes::targets {block diode_master} {
    set width [$diode_master getWidth]
    set height [$diode_master getHeight]
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isPad]} continue
        set outline [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
            if {[$iterm isInputSignal] && [$master isBlock]} {
                lassign [::block_diodes::beside_pin $iterm $outline $width $height] x y
                set target [list pin $iterm $net $x $y]
                if {![::block_diodes::driven_near $target]} {
                    lappend found $target
                }
            } elseif {[$iterm isOutputSignal] && ([$master getName] eq "fsi_part" || [$master isPad])} {
                foreach sink [$net getITerms] {
                    if {![$sink isInputSignal]} continue
                    set gate [$sink getInst]
                    set gate_master [$gate getMaster]
                    if {[$gate_master isBlock] || [$gate_master isPad] || $gate_master eq $diode_master} continue
                    lassign [$gate getLocation] x y
                    lappend found [list gate $sink $net $x $y]
                }
            }
        }
    }
    return $found
}

# A place just outside the block's outline, at the edge nearest the pin
proc ::block_diodes::beside_pin {iterm outline width height} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list \
        [list [expr {$y - [$outline yMin]}] south] \
        [list [expr {[$outline yMax] - $y}] north] \
        [list [expr {$x - [$outline xMin]}] west] \
        [list [expr {[$outline xMax] - $x}] east]]
    set side [lindex [lsort -integer -index 0 $gaps] 0 1]
    switch $side {
        south { return [list [expr {$x - $width / 2}] [expr {[$outline yMin] - $height}]] }
        north { return [list [expr {$x - $width / 2}] [$outline yMax]] }
        west  { return [list [expr {[$outline xMin] - $width}] [expr {$y - $height / 2}]] }
        east  { return [list [$outline xMax] [expr {$y - $height / 2}]] }
    }
}

# The point of a target that a diode must lie near: the gate's origin, or the pin's centre
proc ::block_diodes::anchor {target} {
    lassign $target kind iterm net x y
    if {$kind eq "gate"} {
        return [[$iterm getInst] getLocation]
    }
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::block_diodes::reach {kind} {
    variable gate_reach_um
    variable pin_reach_um
    return [ord::microns_to_dbu [expr {$kind eq "gate" ? $gate_reach_um : $pin_reach_um}]]
}

# Manhattan distance from a diode's centre to a target's anchor
proc ::block_diodes::distance {inst target} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [::block_diodes::anchor $target] anchor_x anchor_y
    return [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
}

# Whether a block input is driven by a pad, or by a standard cell within its reach
proc ::block_diodes::driven_near {target} {
    lassign $target kind iterm net
    set reach [::block_diodes::reach $kind]
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set inst [$other getInst]
        set master [$inst getMaster]
        if {[$master isPad]} {
            return 1
        }
        if {![$master isBlock] && [::block_diodes::distance $inst $target] <= $reach} {
            return 1
        }
    }
    return 0
}

# Whether a diode on the target's net lies within its reach
proc ::block_diodes::guarded {target diode_master} {
    lassign $target kind iterm net
    set reach [::block_diodes::reach $kind]
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[$inst getMaster] ne $diode_master} continue
        if {[::block_diodes::distance $inst $target] <= $reach} {
            return 1
        }
    }
    return 0
}

# One diode for each target, placed at its point but not yet legal: a list of {inst target}
proc ::block_diodes::create {block diode_master targets prefix} {
    set created {}
    set index 0
    foreach target $targets {
        lassign $target kind iterm net x y
        while {[$block findInst "${prefix}_$index"] ne "NULL"} {
            incr index
        }
        set inst [odb::dbInst_create $block $diode_master "${prefix}_$index"]
        [$inst findITerm A] connect $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set group [::block_diodes::group_of $block $target]
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        lappend created [list $inst $target]
        incr index
    }
    return $created
}

# The fence that a target's diode must join to be placed beside it: a gate's own, or for an SRAM
# pin the band of read registers along the SRAM's pin edge (the floorplan's <sram>_read)
proc ::block_diodes::group_of {block target} {
    lassign $target kind iterm
    set inst [$iterm getInst]
    if {$kind eq "gate"} {
        return [$inst getGroup]
    }
    return [$block findGroup "[string map {. _} [$inst getName]]_read"]
}

# After legalization: a diode that landed beyond its target's reach joins nothing near the pin,
# so it is removed. Returns the kept pairs and the removed targets.
proc ::block_diodes::prune {created} {
    set kept {}
    set removed {}
    foreach pair $created {
        lassign $pair inst target
        if {[::block_diodes::distance $inst $target] > [::block_diodes::reach [lindex $target 0]]} {
            lappend removed $target
            odb::dbInst_destroy $inst
        } else {
            lappend kept $pair
        }
    }
    return [list $kept $removed]
}

proc ::block_diodes::count {pairs kind} {
    set count 0
    foreach pair $pairs {
        if {[lindex $pair 1 0] eq $kind} {
            incr count
        }
    }
    return $count
}

proc ::block_diodes::describe {target} {
    lassign $target kind iterm
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
