# SETTINGS
proc eco_env {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        utl::error FLW 920 "ECO: environment variable $name is not set."
    }
    return $::env($name)
}

proc eco_env_or {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# LOAD
# Both corners, the routed release database, and every mode at both corners with its clocks
# propagated through the built tree, as the repair after routing times them.
proc eco_load {} {
    define_corners slow fast
    foreach lib [eco_env SLOW_LIB_FILES] { read_liberty -corner slow $lib }
    foreach lib [eco_env FAST_LIB_FILES] { read_liberty -corner fast $lib }
    read_db [eco_env ECO_START_ODB]
    source [eco_env PLATFORM_DIR]/setRC.tcl

    set ::clock_tree_built 1
    set first 1
    foreach {mode sdc} [eco_env ECO_MODES] {
        set_mode $mode
        if {!$first} {
            define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
            define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
        }
        read_sdc -mode $mode $sdc
        set_propagated_clock [all_clocks]
        set first 0
    }

    file mkdir [eco_env ECO_WORK_DIR]
    set ::eco_block [ord::get_db_block]
    set ::eco_db [ord::get_db]
    set ::eco_timing {}
    eco_record_release

    # The global router follows every edit from here on.
    source [eco_env FASTROUTE_TCL]
    global_route -start_incremental
}

proc eco_is_filler {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

# RELEASED STATE
# Every cell's place and master, and every net's wire, so that the report can name what changed.
proc eco_wire_key {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set box [$wire getBBox]
    if {$box eq "NULL"} { return "[$wire getLength] [$wire count]" }
    list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc eco_record_release {} {
    set ::eco_release_cells {}
    foreach inst [$::eco_block getInsts] {
        dict set ::eco_release_cells [$inst getName] \
            [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [eco_is_filler $inst]]
    }
    set ::eco_release_wires {}
    foreach net [$::eco_block getNets] {
        if {[$net isSpecial]} continue
        dict set ::eco_release_wires [$net getName] [eco_wire_key $net]
    }
}

# Released cells whose place or orientation changed, and released cells that are gone. Fillers
# are left out: those beside the new cells give way.
proc eco_moved_cells {} {
    set moved {}
    set removed {}
    dict for {name state} $::eco_release_cells {
        set inst [$::eco_block findInst $name]
        if {$inst eq "NULL"} {
            if {![lindex $state 4]} { lappend removed $name }
            continue
        }
        lassign $state x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            lappend moved $name
        }
    }
    list $moved $removed
}

proc eco_check_unmoved {step} {
    lassign [eco_moved_cells] moved removed
    set released [dict size $::eco_release_cells]
    puts "ECO $step: released cells $released, moved [llength $moved], removed [llength $removed]"
    foreach name [lrange [concat $moved $removed] 0 19] { puts "  $name" }
    if {[llength $moved] || [llength $removed]} {
        utl::error FLW 921 "ECO $step: [llength $moved] released cells moved and [llength $removed] removed."
    }
}

# REGISTERS
# A register by its RTL name (u_block.name[3]), as synthesis left it: the flop's instance name
# is that name with the brackets escaped and a cell suffix after '$'.
proc eco_register_index {} {
    set ::eco_registers {}
    foreach inst [$::eco_block getInsts] {
        if {[[$inst getMaster] findMTerm D] eq "NULL"} continue
        set name [string map {\\ {}} [$inst getName]]
        regsub {\$.*$} $name {} name
        dict lappend ::eco_registers $name $inst
    }
}

proc eco_register {name} {
    if {![info exists ::eco_registers]} { eco_register_index }
    if {![dict exists $::eco_registers $name]} {
        utl::error FLW 922 "ECO: register $name is not in the database."
    }
    set insts [dict get $::eco_registers $name]
    if {[llength $insts] != 1} {
        utl::error FLW 923 "ECO: register $name matches [llength $insts] instances."
    }
    set inst [lindex $insts 0]
    foreach pin {D Q} {
        if {[$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
            utl::error FLW 924 "ECO: register $name ([$inst getName]) has no net on $pin."
        }
    }
    return $inst
}

proc eco_q {name} {
    [[eco_register $name] findITerm Q] getNet
}

# EDITS
# A new cell, its inputs as {pin net ...}, and its output on a new net. The net takes the name
# and the cell the name with _cell added, because Verilog keeps cells and wires in one name space.
proc eco_gate {master name inputs {output_pin ""}} {
    set cell [$::eco_db findMaster $master]
    if {$cell eq "NULL"} {
        utl::error FLW 925 "ECO: no master $master."
    }
    set inst [odb::dbInst_create $::eco_block $cell ${name}_cell]
    dict for {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    if {$output_pin eq ""} {
        foreach mterm [$cell getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
                set output_pin [$mterm getName]
            }
        }
    }
    set net [odb::dbNet_create $::eco_block $name]
    [$inst findITerm $output_pin] connect $net
    lappend ::eco_new_cells $inst
    return $net
}

# D_new = D_old & ~clear, one cell in front of the register's functional D pin
proc eco_clear_register {inst clear name} {
    set d_pin [$inst findITerm D]
    set d_old [$d_pin getNet]
    set d_new [eco_gate sg13g2_nor2b_1 $name [list A $clear B_N $d_old]]
    $d_pin disconnect
    $d_pin connect $d_new
    return $d_new
}

# The clear's loads in groups of eight or fewer, by the place of the registers that they feed,
# each group behind a buffer of its own. Liberty's fanout limit is 8.
proc eco_clear_tree {clear name} {
    set loads {}
    foreach iterm [$clear getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] <= 8} return
    set loads [lsort -command eco_by_register $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set leaf [eco_gate sg13g2_buf_2 ${name}_buf_$group {}]
        foreach iterm [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
            $iterm disconnect
            $iterm connect $leaf
        }
        [[lindex $::eco_new_cells end] findITerm A] connect $clear
    }
}

# The register that a new gate feeds
proc eco_register_after {iterm} {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        foreach load [[$pin getNet] getITerms] {
            if {![$load isOutputSignal]} { return [$load getInst] }
        }
    }
    return $inst
}

proc eco_by_register {a b} {
    lassign [[eco_register_after $a] getLocation] ax ay
    lassign [[eco_register_after $b] getLocation] bx by
    if {$ay != $by} { return [expr {$ay < $by ? -1 : 1}] }
    expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}
}

# PLACEMENT
# Each new cell starts where its nets pull it: the mean of the other pins on its nets, with the
# released cells as fixed points, over a few rounds. The legalizer then takes it to free sites
# near by.
proc eco_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc eco_place_targets {} {
    set new {}
    foreach inst $::eco_new_cells { dict set new [$inst getName] 1 }
    set core [$::eco_block getCoreArea]
    set centers {}
    foreach inst $::eco_new_cells {
        dict set centers [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2.0}] \
            [expr {([$core yMin] + [$core yMax]) / 2.0}]]
    }
    for {set round 0} {$round < 40} {incr round} {
        foreach inst $::eco_new_cells {
            set name [$inst getName]
            set sx 0.0
            set sy 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    set other_name [$other_inst getName]
                    if {$other_name eq $name} continue
                    if {[dict exists $new $other_name]} {
                        lassign [dict get $centers $other_name] x y
                    } else {
                        lassign [eco_center $other_inst] x y
                    }
                    set sx [expr {$sx + $x}]
                    set sy [expr {$sy + $y}]
                    incr count
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
                    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
                    incr count
                }
            }
            if {$count} {
                dict set centers $name [list [expr {$sx / $count}] [expr {$sy / $count}]]
            }
        }
    }
    foreach inst $::eco_new_cells {
        lassign [dict get $centers [$inst getName]] x y
        set master [$inst getMaster]
        set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2.0)))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2.0)))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# Released cells are locked while the legalizer or the repair runs, so that only new cells move,
# and get their own status back afterwards.
proc eco_lock_release {} {
    set ::eco_status {}
    foreach inst [$::eco_block getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_release_cells $name]} continue
        dict set ::eco_status $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}

proc eco_unlock_release {} {
    dict for {name status} $::eco_status {
        set inst [$::eco_block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus $status }
    }
}

# The core's fillers leave the rows until the repair is done, and each comes back under its own
# name where no new cell stands. They are taken out one by one, because the pad ring's fillers
# and corners must stay.
proc eco_place {} {
    set ::eco_fillers {}
    foreach inst [$::eco_block getInsts] {
        if {![eco_is_filler $inst]} continue
        lappend ::eco_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
    }

    eco_place_targets
    eco_lock_release
    detailed_placement
    eco_unlock_release
    check_placement -verbose
    eco_check_unmoved placement
    foreach inst $::eco_new_cells {
        puts "ECO cell [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
    }
}

proc eco_refill {} {
    set rows {}
    foreach inst [$::eco_block getInsts] {
        if {[dict exists $::eco_release_cells [$inst getName]]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set restored 0
    set ::eco_fillers_removed {}
    foreach filler $::eco_fillers {
        lassign $filler name master x y orient status
        set cell [$::eco_db findMaster $master]
        set x_end [expr {$x + [$cell getWidth]}]
        set free 1
        if {[dict exists $rows $y]} {
            foreach span [dict get $rows $y] {
                lassign $span low high
                if {$low < $x_end && $high > $x} { set free 0; break }
            }
        }
        if {!$free} {
            lappend ::eco_fillers_removed $name
            continue
        }
        set inst [odb::dbInst_create $::eco_block $cell $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        $inst setSourceType DIST
        incr restored
    }
    puts "ECO fill: $restored fillers back in place, [llength $::eco_fillers_removed] gave way to new cells"
    filler_placement -prefix eco_fill_ [eco_env FILL_CELLS]
    global_connect
    check_placement -verbose
    eco_check_unmoved fill
}

# TIMING
# OpenROAD's extraction reaches the timer through a SPEF file.
proc eco_timing {label} {
    set spef [eco_env ECO_WORK_DIR]/$label.spef
    extract_parasitics -ext_model_file [eco_env RCX_RULES] {*}[eco_env_or ECO_EXTRACT_OPTIONS ""]
    write_spef $spef
    read_spef $spef
    puts "ECO timing, $label"
    foreach scene [get_scenes] {
        puts "scene [get_name $scene]"
        report_checks -path_delay max -scenes $scene -format slack_only -digits 3
        report_checks -path_delay min -scenes $scene -format slack_only -digits 3
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3

    # The counters' D pins end every path that the edit made or changed.
    set pins {}
    foreach inst $::eco_counters {
        lappend pins [get_pins [[$inst findITerm D] getName]]
    }
    set counter_setup [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
    set counter_hold [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
    report_checks -to $pins -path_delay max -digits 3
    report_checks -to $pins -path_delay min -digits 3
    lappend ::eco_timing [list $label [sta::worst_slack -max] [sta::worst_slack -min] $counter_setup $counter_hold]
}

# ROUTING
# Only the nets whose pins changed lose their wires. The global router then routes them again
# and the detailed router goes on from the wires that are left.
proc eco_touched_nets {} {
    set touched {}
    foreach inst $::eco_new_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    return $touched
}

# Released nets that the edit left alone become don't-touch until the caller frees them.
proc eco_hold_nets {} {
    set touched [eco_touched_nets]
    set held {}
    foreach net [$::eco_block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $touched [$net getName]]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    return $held
}

proc eco_route {} {
    set touched [eco_touched_nets]
    set destroyed 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "ECO route: [dict size $touched] touched nets, $destroyed had wires"
    global_route -end_incremental
    detailed_route -output_drc [eco_env ECO_WORK_DIR]/route_drc.rpt \
        -droute_end_iter [eco_env_or DETAILED_ROUTE_END_ITERATION 20] -verbose 1
    eco_route_check route
}

# The router's report of the last iteration must be empty, every net with two pins or more that
# had wire, or is new, must have wire again, and the router's own check of the wiring must pass.
proc eco_route_check {step} {
    set report [eco_env ECO_WORK_DIR]/route_drc.rpt
    if {$step eq "route" && [file exists $report] && [file size $report] > 0} {
        utl::error FLW 926 "ECO $step: the detailed route left violations ($report)."
    }
    set open {}
    foreach net [$::eco_block getNets] {
        if {[$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] ne "NULL"} continue
        set name [$net getName]
        if {[dict exists $::eco_release_wires $name] && [dict get $::eco_release_wires $name] eq ""} continue
        lappend open $name
    }
    if {[llength $open]} {
        utl::error FLW 927 "ECO $step: [llength $open] nets have no wire: [lrange $open 0 19]"
    }
    set ::eco_check_step $step
    source [eco_env ECO_CHECK_HOOK]
    check_antennas -report_file [eco_env ECO_WORK_DIR]/antenna_$step.rpt
    puts "ECO $step: no open net, router's checks clean"
}

# REPAIR
# Setup and hold of every mode at both corners on extracted wires. Released cells stay locked
# and may only change size, and released nets that the edit left alone are don't-touch: without
# that the repair padded 134 released scan paths that met hold by 0.13 ns and buffered 20
# released tie nets. The repair's own cells take the prefix of the edit.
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
        if {![string match eco_* $name]} {
            $inst rename eco_$name
        }
        lappend ::eco_new_cells $inst
    }
    foreach net [$::eco_block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [dict exists $::eco_release_wires $name] || [string match eco_* $name]} continue
        $net rename eco_$name
    }
    eco_check_unmoved repair
    eco_timing repaired
    eco_route_check repair
}

# REPORT
proc eco_report {level} {
    set added {}
    set fillers 0
    foreach inst [$::eco_block getInsts] {
        set name [$inst getName]
        if {[dict exists $::eco_release_cells $name]} continue
        if {[eco_is_filler $inst]} {
            incr fillers
            continue
        }
        dict incr added [[$inst getMaster] getName]
    }
    lassign [eco_moved_cells] moved removed
    set resized {}
    dict for {name state} $::eco_release_cells {
        set inst [$::eco_block findInst $name]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        if {$master ne [lindex $state 3]} { lappend resized "$name [lindex $state 3] -> $master" }
    }
    set touched [eco_touched_nets]
    set rerouted {}
    set neighbours {}
    foreach net [$::eco_block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $::eco_release_wires $name] || [dict get $::eco_release_wires $name] ne [eco_wire_key $net]} {
            lappend rerouted $name
            if {![dict exists $touched $name]} { lappend neighbours $name }
        }
    }
    set gone {}
    dict for {name key} $::eco_release_wires {
        if {[$::eco_block findNet $name] eq "NULL"} { lappend gone $name }
    }

    set out [open [eco_env ECO_REPORT] w]
    puts $out "Functional ECO of $level, generated by eco/${level}_eco.tcl"
    puts $out "start: [eco_env ECO_START_ODB]"
    puts $out ""
    puts $out "cells added: [tcl::mathop::+ 0 {*}[dict values $added]]"
    foreach master [lsort [dict keys $added]] {
        puts $out [format "  %-24s %5d" $master [dict get $added $master]]
    }
    puts $out "cells moved: [llength $moved]"
    foreach name $moved { puts $out "  $name" }
    puts $out "cells removed: [llength $removed]"
    foreach name $removed { puts $out "  $name" }
    puts $out "cells resized: [llength $resized]"
    foreach line $resized { puts $out "  $line" }
    puts $out "fillers removed where new cells stand: [llength $::eco_fillers_removed]"
    puts $out "fillers added in the gaps left: $fillers"
    puts $out ""
    puts $out "nets rerouted: [llength $rerouted], of which [llength $neighbours] are neighbours that the router moved"
    foreach name $rerouted { puts $out "  $name" }
    puts $out "neighbours moved:"
    foreach name $neighbours { puts $out "  $name" }
    puts $out "nets removed: [llength $gone]"
    foreach name $gone { puts $out "  $name" }
    puts $out ""
    puts $out "worst slack in the router's timing, all modes and corners (ns): whole design, and at the"
    puts $out "D pins of the cleared counters"
    puts $out [format "  %-10s %8s %8s %8s %8s" stage setup hold "D setup" "D hold"]
    foreach row $::eco_timing {
        lassign $row label setup hold counter_setup counter_hold
        puts $out [format "  %-10s %8.3f %8.3f %8.3f %8.3f" $label $setup $hold $counter_setup $counter_hold]
    }
    puts $out ""
    puts $out "after routing, repair and fill: no detailed route violation, wiring fault or net without wire"
    close $out
}

# OUTPUTS
# The netlist leaves out cells without logic (fill, antenna diodes, bond pads, pad ring fill and
# corners), as the flow's own does.
proc eco_write {} {
    write_db [eco_env ECO_OUT_ODB]
    write_def [eco_env ECO_OUT_DEF]
    set physical {}
    foreach lib [$::eco_db getLibs] {
        foreach master [$lib getMasters] {
            set type [$master getType]
            if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP COVER COVER_BUMP PAD_SPACER}
                || [string match ENDCAP* $type]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical [eco_env ECO_OUT_VERILOG]
}

# GDS
# The stock flow's merge: its KLayout technology, with LEF paths that count from the DEF's
# folder, and its def2stream script over the kit's cells and the macros' GDS.
proc eco_gds {} {
    set def [file normalize [eco_env ECO_OUT_DEF]]
    set util [eco_env FLOW_HOME]/util
    set lyt [file normalize [eco_env ECO_WORK_DIR]]/klayout.lyt
    exec python3 $util/generate_klayout_tech.py --template [eco_env KLAYOUT_TECH_FILE] --output $lyt \
        --lef-files {*}[eco_env ECO_LEFS] --reference-dir [file dirname $def] \
        --map-files {*}[glob -nocomplain [eco_env PLATFORM_DIR]/*.map] >@ stdout 2>@ stdout
    exec klayout -zz -rd design_name=[$::eco_block getName] -rd in_def=$def \
        -rd in_files=[eco_env ECO_GDS_CELLS] -rd seal_file= -rd out_file=[file normalize [eco_env ECO_OUT_GDS]] \
        -rd tech_file=$lyt -rd layer_map=[eco_env_or ECO_GDS_LAYER_MAP ""] -r $util/def2stream.py >@ stdout 2>@ stdout
}
