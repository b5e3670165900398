set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster sg13g2_sdfrbp_1]

# A scan pin is a port, or INSTANCE/PIN where a pad cell stands between the port and the core.
proc scan_pin_net {block name} {
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            utl::error FLW 902 "Scan pin $name: no instance $inst_name."
        }
        set term [$inst findITerm $pin]
    } else {
        set term [$block findBTerm $name]
    }
    if {$term eq "NULL"} {
        utl::error FLW 903 "Scan pin $name not found."
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [string map {/ _ . _} $name]]
        $term connect $net
    }
    return $net
}

proc scan_flop_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    return [$iterm getNet]
}

set scan_enable_pin [expr {[info exists ::env(SCAN_ENABLE)] ? $::env(SCAN_ENABLE) : "scan_en"}]
set scan_enable [scan_pin_net $block $scan_enable_pin]

# FLOPS
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_dfrbpq?_[0-9]+$} $master]} {
        lappend flops $inst
    }
}

# SWAP
set swapped 0
foreach inst $flops {
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D RESET_B Q Q_N} {
        dict set connections $pin [scan_flop_net $inst $pin]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }

    # Until the chains are stitched, SCD reads the flop's own Q, so that no long net reaches
    # placement. Shifting then holds each flop.
    set q_net [dict get $connections Q]
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block "${name}_scan_q"]
        [$scan_flop findITerm Q] connect $q_net
    }
    [$scan_flop findITerm SCD] connect $q_net
    [$scan_flop findITerm SCE] connect $scan_enable

    if {$status ne "NONE"} {
        $scan_flop setLocation {*}$location
        $scan_flop setPlacementStatus $status
    }
    incr swapped
}

utl::info FLW 901 "Scan swap: $swapped flops now sg13g2_sdfrbp_1."
