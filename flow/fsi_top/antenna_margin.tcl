# After the last repair and the block diodes: the antenna repair again, with a margin below the
# limits, for at most ROUTE_ANTENNA_ROUNDS rounds, until the router's own count leaves every ratio
# at most (100 - ROUTE_ANTENNA_MARGIN)% of its limit.
#
# The stock repair aims at the limit itself, so many nets end just under it: release 1.4's top had
# 132 ratios over 150 against 200, the highest 198.5. A measure of its GDS that counts each diode
# and driver only from the metal that joins it gave 222 on TopMetal1 for one gate, whose driver
# only TopMetal2 joined, where the router and the stricter antenna deck (make top-antenna) both
# count 193. The margin leaves room for such a difference.
#
# The ratios come from the verbose report of check_antennas: each value line is followed by the
# limit that applies to it ("Required ratio"), which already allows for a joined diffusion; a limit
# of 0 is none. What stays over the margin is listed in reports/antenna_margin.rpt.

set margin $::env(ROUTE_ANTENNA_MARGIN)
set rounds $::env(ROUTE_ANTENNA_ROUNDS)
set scale [expr {1.0 - $margin / 100.0}]
set report $::env(REPORTS_DIR)/antenna_margin_check.rpt
set summary $::env(REPORTS_DIR)/antenna_margin.rpt

# Every value over scale times its limit, as {fraction net pin layer what value limit}, worst first
proc ::antenna_over {report scale} {
    set channel [open $report r]
    set found {}
    set net ""
    set pin ""
    set layer ""
    set value ""
    set values 0
    while {[gets $channel line] >= 0} {
        set text [string trimleft $line]
        switch -glob -- $text {
            "Net:*" {
                regexp {^Net:\s+(\S+)} $text -> net
            }
            "Pin:*" {
                regexp {^Pin:\s+(\S+)} $text -> pin
            }
            "Layer:*" {
                regexp {^Layer:\s+(\S+)} $text -> layer
            }
            "Partial area ratio:*" -
            "Cumulative area ratio:*" {
                set value [string trim [string range $text [expr {[string first : $text] + 1}] end]]
                if {![string is double -strict $value]} {
                    close $channel
                    error "antenna_margin: a ratio that is not a number in $report: $line"
                }
                incr values
            }
            "Required ratio:*" {
                if {![regexp {^Required ratio:\s+([-0-9.eE+]+)\s+\((.*)\)} $text -> limit what] || $value eq ""} {
                    close $channel
                    error "antenna_margin: a limit without its value in $report: $line"
                }
                if {$limit > 0 && $value > $scale * $limit} {
                    lappend found [list [expr {$value / $limit}] $net $pin $layer $what $value $limit]
                }
                set value ""
            }
            "" {}
            default {
                close $channel
                error "antenna_margin: a line of $report that is not understood: $line"
            }
        }
    }
    close $channel
    if {$values == 0} {
        error "antenna_margin: no ratio in $report"
    }
    return [lsort -real -decreasing -index 0 $found]
}

# Diodes beside the gates of the listed ratios, placed as block_diodes.tcl places them: only the
# new diodes are legalized, and their nets are routed again. Returns the number placed.
proc ::antenna_gate_diodes {over diode_master route_args} {
    set block [ord::get_db_block]
    set targets {}
    set seen {}
    foreach item $over {
        set pin [lindex $item 2]
        set cut [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
        if {$iterm eq "NULL" || [lsearch -exact $seen $iterm] >= 0} continue
        lappend seen $iterm
        lappend targets [list gate $iterm [$iterm getNet] {*}[$inst getLocation]]
    }
    if {[llength $targets] == 0} {
        return 0
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    global_route -start_incremental
    set created [::block_diodes::create $block $diode_master $targets margin_diode]
    global_connect
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    lassign [::block_diodes::prune $created] kept removed
    foreach pair $kept {
        set wire [[lindex $pair 1 2] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
    check_placement -verbose
    foreach target $removed {
        utl::info FLW 929 "Antenna margin: no site within reach of [::block_diodes::describe $target]."
    }
    return [llength $kept]
}

source $::env(BLOCK_DIODES_COMMON_TCL)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes_before 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $diode_master} {
        incr diodes_before
    }
}

# Each round: the repair with the margin, then a diode beside each gate that it leaves over the
# margin (it finds no site or bridge near some), since rerouting those nets can move a fault to a
# neighbour's.
check_antennas -verbose -report_file $report
set over [::antenna_over $report $scale]
utl::info FLW 926 "Antenna margin, at the start: [llength $over] ratios over ${margin}% below their limits."
set round 0
while {[llength $over] > 0 && $round < $rounds} {
    incr round
    repair_antennas -ratio_margin $margin
    detailed_route {*}$route_args
    check_antennas -verbose -report_file $report
    set over [::antenna_over $report $scale]
    utl::info FLW 926 "Antenna margin, round $round after the repair: [llength $over] ratios over the margin."
    if {[llength $over] == 0} break
    set placed [::antenna_gate_diodes $over $diode_master $route_args]
    check_antennas -verbose -report_file $report
    set over [::antenna_over $report $scale]
    utl::info FLW 926 "Antenna margin, round $round after $placed gate diodes: [llength $over] ratios over the margin."
}

set diodes_after 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $diode_master} {
        incr diodes_after
    }
}
set out [open $summary w]
puts $out "Antenna ratios over [format %.0f [expr {100 * $scale}]]% of their limits, by the router's count, after $round rounds"
puts $out "(diodes [expr {$diodes_after - $diodes_before}] added in these rounds, $diodes_after in all)"
puts $out [format "%-9s %-40s %-48s %-10s %-22s %9s %9s" fraction net pin layer ratio value limit]
foreach item $over {
    lassign $item fraction net pin layer what value limit
    puts $out [format "%-9.3f %-40s %-48s %-10s %-22s %9.2f %9.2f" $fraction $net $pin $layer $what $value $limit]
}
if {[llength $over] == 0} {
    puts $out "none"
}
close $out
file delete $report
if {[llength $over] > 0} {
    utl::warn FLW 927 "[llength $over] antenna ratios stay over ${margin}% below their limits: see $summary."
}
