# DESIGN
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PART_NETLIST)
link_design fsi_top

set partitions {}
foreach instance [get_cells -filter "ref_name == $::env(PART_MODULE)"] {
    lappend partitions [get_full_name $instance]
}
set partitions [lsort $partitions]
if {[llength $partitions] == 0} {
    error "no instance of $::env(PART_MODULE) in the top netlist"
}

# PARASITICS
# A development run before the top is routed leaves out the top's SPEF and nothing else. Every
# report says so, and the summary never passes such a run.
set top_parasitics extracted
if {$::env(TOP_SPEF) eq "skip"} {
    set top_parasitics skipped
    puts "DEVELOPMENT RUN: the top's parasitics are not read"
} else {
    read_spef $::env(TOP_SPEF)
}
foreach partition $partitions {
    read_spef -path $partition $::env(PART_SPEF)
}

# CONSTRAINTS
foreach sdc $::env(MODE_SDCS) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

proc capture {command} {
    sta::redirect_string_begin
    uplevel 1 $command
    return [split [sta::redirect_string_end] "\n"]
}

proc in_partition {name} {
    foreach partition $::partitions {
        if {[string first "$partition/" $name] == 0} {
            return $partition
        }
    }
    return ""
}

proc load_count {pin} {
    set count 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            incr count
        }
    }
    $iterator finish
    return $count
}

# ANNOTATION
# A driver counts when it has a load anywhere in the flat net. Unconnected outputs such as unused
# Q_N pins have none, so no parasitics can be missing there. In a development run the drivers
# that the top's SPEF would cover are set apart: those of the top, and the partition outputs and
# inputs whose nets cross into it.
set missing {}
set skipped 0
set dangling 0
set abutted 0
set section ""
set listed [dict create unannotated 0 partial 0]
set found [dict create]
foreach line [capture {report_parasitic_annotation -report_unannotated}] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        set section [lindex $kind 0]
        if {$section eq "partially"} {
            set section partial
        }
        dict set found $section $count
        continue
    }
    if {$line eq ""} {
        continue
    }
    if {![string match " *" $line] || $section eq ""} {
        error "unexpected line in the annotation report: $line"
    }
    dict incr listed $section
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port ne ""} {
            set pin [sta::get_port_pin $port]
        }
    }
    if {$pin eq ""} {
        error "annotation report names an unknown pin: $name"
    }
    if {[load_count $pin] == 0} {
        incr dangling
        continue
    }
    # A port net joins its pad cell and bond pad where their pins abut, with no wire to extract.
    if {[$pin is_top_level_port] || [string match "u_pad_ring.*.u_cell/pad" $name]} {
        incr abutted
        continue
    }
    if {$top_parasitics eq "skipped" && ($section eq "partial" || [in_partition $name] eq "")} {
        incr skipped
        continue
    }
    lappend missing "$section $name"
}
foreach section {unannotated partial} {
    if {![dict exists $found $section] || [dict get $found $section] != [dict get $listed $section]} {
        error "the annotation report does not list its $section drivers in full"
    }
}

if {[llength $missing] > 0} {
    puts "DRIVERS WITHOUT PARASITICS"
    foreach entry $missing {
        puts "  $entry"
    }
    puts "[llength $missing] driven nets have no parasitics or only part of them"
    exit 1
}

# SLACK
set result [open $::env(RESULT).tmp w]
puts $result "run mode $::env(MODE)"
puts $result "run corner $::env(CORNER)"
puts $result "run top_parasitics $top_parasitics"
puts $result "run partitions [join $partitions { }]"
puts $result "parasitics missing 0"
puts $result "parasitics skipped $skipped"
puts $result "parasitics dangling $dangling"
puts $result "parasitics abutted $abutted"

foreach {check side} {setup max hold min} {
    puts $result "$check worst_slack [format %.4f [worst_slack -$side]]"
    puts $result "$check tns [format %.4f [total_negative_slack -$side]]"
    puts $result "$check violators [sta::endpoint_violation_count $side]"
    set path_ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    foreach path_end $path_ends {
        set group [string map {" " _} [$path_end path_group_name]]
        set slack [format %.4f [expr {[$path_end slack] * 1e9}]]
        puts $result "group $check $group $slack [get_full_name [$path_end pin]]"
    }
    set path_end [lindex $path_ends 0]
    puts $result [format "path %s %.4f %s %s" $check [expr {[$path_end slack] * 1e9}] \
        [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]]
}

# SLACK BY LEVEL
set level_slack [dict create]
foreach level [concat top $partitions] {
    foreach check {setup hold} {
        dict set level_slack "$check $level" [list 1e30 0]
    }
}
foreach pin [sta::endpoints] {
    set level [in_partition [get_full_name $pin]]
    if {$level eq ""} {
        set level top
    }
    foreach {check property} {setup slack_max hold slack_min} {
        set slack [get_property $pin $property]
        if {$slack eq "INF"} {
            continue
        }
        lassign [dict get $level_slack "$check $level"] worst failing
        if {$slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            incr failing
        }
        dict set level_slack "$check $level" [list $worst $failing]
    }
}
dict for {key figures} $level_slack {
    lassign $figures worst failing
    puts $result [format "level %s %.4f %d" $key $worst $failing]
}

# CONSTRAINT GAPS
set counts [dict create unconstrained_endpoints 0 unclocked 0 multiple_clock 0 loops 0 generated_clocks 0]
set kinds {
    "unconstrained endpoint" unconstrained_endpoints
    "unclocked" unclocked
    "multiple clock" multiple_clock
    "loop" loops
    "generated clock" generated_clocks
}
set gaps [capture {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}]
foreach line $gaps {
    if {$line eq "" || [string match "  *" $line]} {
        continue
    }
    set key ""
    if {[regexp {^Warning: There (?:are|is) (\d+) (.*)$} $line -> count text]} {
        foreach {phrase kind} $kinds {
            if {[string first $phrase $text] >= 0} {
                set key $kind
            }
        }
    }
    if {$key eq ""} {
        error "unexpected line in the constraint check: $line"
    }
    dict incr counts $key $count
}
dict for {key count} $counts {
    puts $result "check $key $count"
}

# WORST PATHS
set paths [open $::env(PATHS).tmp w]
puts $paths "CONSTRAINT GAPS"
puts $paths [join $gaps "\n"]
close $paths
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $::env(PATHS).tmp
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $::env(PATHS).tmp
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $::env(PATHS).tmp
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $::env(PATHS).tmp

# CLOCK ARRIVALS
# The insertion of a register is the late arrival of its active clock edge at the clock pin, less
# the time of the source edge at the pad. Both come from the clock path that the timer keeps at
# the pin, so the derates of the mode are included. The active edge is the one that the cell's
# setup checks refer to.
set clock_of_source [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_of_source [get_full_name $source] [get_name $clock]
    }
}

set sram_cells $::env(SRAM_CELLS)
set active_edges [dict create]
set reset_lib_pins [dict create]
set register_clocks [dict create]
set reset_pins [dict create]
set arrivals [open $::env(ARRIVALS).tmp w]
puts $arrivals "level,kind,clock,source_edge,pin_edge,late_ns,early_ns,pin"
foreach pin [all_registers -clock_pins] {
    set register [get_cells -of_objects $pin]
    set register_name [get_full_name $register]
    set cell [get_property $register ref_name]
    set key "$cell/[get_property $pin lib_pin_name]"
    if {![dict exists $active_edges $key]} {
        set edge ""
        set recovery_pins {}
        foreach timing_edge [get_timing_edges -from $pin] {
            set role [$timing_edge role]
            if {$role eq "setup" && $edge eq ""} {
                set edge [[lindex [$timing_edge timing_arcs] 0] from_edge_name]
            }
            if {$role eq "recovery"} {
                lappend recovery_pins [get_property [$timing_edge to_pin] lib_pin_name]
            }
        }
        dict set active_edges $key $edge
        dict set reset_lib_pins $key [lsort -unique $recovery_pins]
    }
    set edge [dict get $active_edges $key]
    if {$edge eq ""} {
        error "no setup check refers to the clock pin of $cell"
    }
    foreach reset_pin [dict get $reset_lib_pins $key] {
        dict set reset_pins "$register_name/$reset_pin" $register_name
    }

    set name [get_full_name $pin]
    set level [in_partition $name]
    if {$level eq ""} {
        set level top
    }
    set kind register
    if {[lsearch -exact $sram_cells $cell] >= 0} {
        set kind sram
    }

    set insertion [dict create]
    set source_time [dict create]
    foreach side {max min} {
        foreach vertex [$pin vertices] {
            set iterator [$vertex path_iterator $edge $side]
            while {[$iterator has_next]} {
                set path [$iterator next]
                set start [$path start_path]
                set source [get_full_name [$start pin]]
                if {![dict exists $clock_of_source $source]} {
                    continue
                }
                set clock "[dict get $clock_of_source $source] [string map {^ rise v fall} [$start edge]]"
                set delay [expr {([$path arrival] - [$start arrival]) * 1e9}]
                set slot "$clock $side"
                if {![dict exists $insertion $slot]
                        || ($side eq "max" && $delay > [dict get $insertion $slot])
                        || ($side eq "min" && $delay < [dict get $insertion $slot])} {
                    dict set insertion $slot $delay
                    dict set source_time $slot [$start arrival]
                }
            }
            $iterator finish
        }
    }
    foreach slot [lsort [dict keys $insertion "* max"]] {
        set clock [lrange $slot 0 1]
        set late [dict get $insertion $slot]
        set early [dict get $insertion "$clock min"]
        puts $arrivals [format "%s,%s,%s,%s,%s,%.4f,%.4f,%s" $level $kind {*}$clock $edge $late $early $name]
        set clock_name [lindex $clock 0]
        if {![dict exists $register_clocks $register_name $clock_name]
                || $late > [lindex [dict get $register_clocks $register_name $clock_name] 0]} {
            dict set register_clocks $register_name $clock_name [list $late $early [dict get $source_time $slot]]
        }
    }
}
close $arrivals

# RESET DOMAINS
# A domain is every register whose asynchronous reset pin is in the fanout of its synchronizer's
# output. The release is timed from the synchronizer's second stage, and each arrival is counted
# from the pad edge that clocks that stage, so it includes the insertion at the synchronizer.
set assigned [dict create]
set synchronizer_stages [dict create]
foreach entry $::env(RESET_SYNCS) {
    lassign [split $entry :=] scope domain instance
    set levels [expr {$scope eq "top" ? "top" : $partitions}]
    foreach level $levels {
        set prefix [expr {$level eq "top" ? $instance : "$level/$instance"}]
        set stage ""
        foreach candidate [get_cells -quiet $prefix.stage*] {
            set candidate_name [get_full_name $candidate]
            if {[dict exists $register_clocks $candidate_name]} {
                dict set synchronizer_stages $candidate_name 1
                if {[string match "$prefix.stage2*" $candidate_name]} {
                    set stage $candidate
                }
            }
        }
        set output [get_pins -quiet -of_objects [get_cells -quiet $prefix.u_cell] -filter "direction == output"]
        if {$stage eq "" || [llength $output] != 1} {
            error "no reset synchronizer $prefix"
        }
        set stage_name [get_full_name $stage]
        lassign [dict keys [dict get $register_clocks $stage_name]] clock
        set edge_time [lindex [dict get $register_clocks $stage_name $clock] 2]
        set period [get_property [get_clocks $clock] period]

        set flops {}
        foreach pin [get_fanout -from $output -endpoints_only -flat] {
            set pin_name [get_full_name $pin]
            if {[dict exists $reset_pins $pin_name]} {
                lappend flops $pin
                dict set assigned $pin_name 1
            }
        }

        set worst [dict create max 1e30 min 1e30]
        set earliest 1e30
        set latest -1e30
        set timed 0
        if {[llength $flops] > 0} {
            foreach {side role} {max recovery min removal} {
                foreach path_end [find_timing_paths -from $stage -to $flops -path_delay $side \
                        -group_path_count [llength $flops] -endpoint_path_count 1 -unique_paths_to_endpoint] {
                    if {[$path_end check_role] ne $role} {
                        continue
                    }
                    set slack [expr {[$path_end slack] * 1e9}]
                    if {$slack < [dict get $worst $side]} {
                        dict set worst $side $slack
                    }
                    if {$side eq "max"} {
                        incr timed
                        set arrival [expr {([$path_end data_arrival_time] - $edge_time) * 1e9}]
                        set earliest [expr {min($earliest, $arrival)}]
                        set latest [expr {max($latest, $arrival)}]
                    }
                }
            }
        }
        puts $result [format "reset %s %s %s %.4f %d %d %.4f %.4f %.4f %.4f" $level $domain $clock $period \
            [llength $flops] [expr {[llength $flops] - $timed}] [dict get $worst max] [dict get $worst min] \
            $earliest $latest]
    }
}

# A register reset from outside every domain, other than a synchronizer's own stages, has no
# release timing of its own.
if {[llength $::env(RESET_SYNCS)] > 0} {
    set unassigned 0
    dict for {pin_name register_name} $reset_pins {
        if {![dict exists $assigned $pin_name] && ![dict exists $synchronizer_stages $register_name]} {
            incr unassigned
            if {$unassigned <= 20} {
                puts "RESET FROM NO DOMAIN: $pin_name"
            }
        }
    }
    puts $result "resets unassigned $unassigned"
}

# ROOT GATES
# The enable check of each root gate, with the clock insertion at the gate and at the register
# that drives the enable.
foreach entry $::env(ROOT_GATES) {
    lassign [split $entry =] branch pin_name
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        error "no root gate enable pin $pin_name"
    }
    foreach {check side} {setup max hold min} {
        set path_end [lindex [find_timing_paths -to $pin -path_delay $side] 0]
        if {$path_end eq ""} {
            puts $result [format "gate %s %s %.4f %.4f %.4f none %s" $check $branch 1e30 0 1e30 $pin_name]
            continue
        }
        set startpoint [$path_end startpoint]
        set register_name [get_full_name [get_cells -of_objects $startpoint]]
        set clock [get_name [$path_end startpoint_clock]]
        set enable_clock 1e30
        if {[dict exists $register_clocks $register_name $clock]} {
            lassign [dict get $register_clocks $register_name $clock] late early
            set enable_clock [expr {$side eq "max" ? $late : $early}]
        }
        puts $result [format "gate %s %s %.4f %.4f %.4f %s %s" $check $branch [expr {[$path_end slack] * 1e9}] \
            [expr {[$path_end target_clk_delay] * 1e9}] $enable_clock [get_full_name $startpoint] $pin_name]
    }
}

puts $result "end"
close $result
file rename -force $::env(PATHS).tmp $::env(PATHS)
file rename -force $::env(ARRIVALS).tmp $::env(ARRIVALS)
file rename -force $::env(RESULT).tmp $::env(RESULT)
