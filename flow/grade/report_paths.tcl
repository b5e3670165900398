# Functional mode at one corner, behind the built tree
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -$::env(PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
report_units

# A class line gives the slack in ns, the start and the end point, or none where the class has
# no path. The full path follows it.
proc class_path {name args} {
    set path_ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $path_ends] == 0} {
        puts "class $name none"
        return
    }
    set path_end [lindex $path_ends 0]
    puts [format "class %s %.3f %s %s" $name [expr {[$path_end slack] * 1e9}] \
        [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]]
    sta::redirect_string_begin
    sta::report_path_end $path_end
    puts [sta::redirect_string_end]
}

# A port line gives the worst setup slack in ns over the paths through one core port pin.
proc port_slack {direction pin_name args} {
    set path_ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $path_ends] == 0} {
        puts "port $direction $pin_name none"
        return
    }
    puts [format "port %s %s %.3f" $direction $pin_name [expr {[[lindex $path_ends 0] slack] * 1e9}]]
}

# Data pins apart from the asynchronous clears, whose recovery checks are a class of their own
proc register_pins {clock} {
    set data {}
    set clears {}
    foreach pin [all_registers -data_pins -clock $clock] {
        if {[get_property $pin name] eq "RESET_B"} {
            lappend clears $pin
        } else {
            lappend data $pin
        }
    }
    return [list [all_registers -clock_pins -clock $clock] $data $clears]
}

lassign [register_pins core_clk] registers register_inputs register_clears
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set sram_clocks [get_pins -quiet -of_objects $srams -filter "name == A_CLK"]
set sram_inputs [get_pins -quiet -of_objects $srams -filter "direction == input && name != A_CLK"]
set core_inputs {cfg_req cfg_we cfg_addr* cfg_wdata* swp_* ref_* fit_sel*}
set core_outputs {cfg_ack cfg_rdata* dec_* fit_sum_* stat_*}

if {$::env(LEVEL) eq "fsi_part"} {
    # PARTITION CLASSES
    class_path logic -from $registers -to $register_inputs
    class_path sram_read -from $sram_clocks
    class_path sram_inputs -to $sram_inputs
    class_path port_inputs -from [get_ports $core_inputs]
    class_path port_outputs -to [get_ports $core_outputs]
    lassign [register_pins adc_clk] adc_registers adc_register_inputs adc_register_clears
    class_path adc_logic -from $adc_registers -to $adc_register_inputs
    class_path crossing_adc_to_core -from $adc_registers -to $register_inputs
    class_path crossing_core_to_adc -from $registers -to $adc_register_inputs
    class_path core_clears -from $registers -to $register_clears
    class_path reset -from [get_ports rst_n]

    # PORT SLACK
    foreach port [get_ports $core_inputs] {
        port_slack input [get_full_name $port] -from $port
    }
    foreach port [get_ports $core_outputs] {
        port_slack output [get_full_name $port] -to $port
    }
} else {
    # TOP CLASSES
    set partitions [get_cells u_part*]
    set partition_inputs {}
    set partition_outputs {}
    foreach pattern $core_inputs {
        lappend partition_inputs {*}[get_pins -of_objects $partitions -filter "name =~ $pattern"]
    }
    foreach pattern $core_outputs {
        lappend partition_outputs {*}[get_pins -of_objects $partitions -filter "name =~ $pattern"]
    }
    set gate_enables [get_pins -quiet u_clock_hub.u_gate_*.u_cell/GATE]
    class_path logic -from $registers -to $register_inputs
    class_path sram_read -from $sram_clocks
    class_path sram_inputs -to $sram_inputs
    class_path gate_enables -to $gate_enables
    class_path partition_inputs -to $partition_inputs
    class_path partition_outputs -through $partition_outputs
    set chip_inputs {}
    foreach port [all_inputs] {
        if {![string match {*_clk*} [get_full_name $port]]} {
            lappend chip_inputs $port
        }
    }
    class_path chip_inputs -from $chip_inputs
    class_path chip_outputs -to [all_outputs]
    lassign [register_pins ring_clk] ring_registers ring_register_inputs ring_register_clears
    class_path ring_logic -from $ring_registers -to $ring_register_inputs
    class_path crossing_ring_to_core -from $ring_registers -to $register_inputs
    class_path crossing_core_to_ring -from $registers -to $ring_register_inputs
    class_path core_clears -from $registers -to $register_clears
    class_path sweep_trig -from [get_ports sweep_trig]
    class_path sweep_dir -from [get_ports sweep_dir]
    class_path reset -from [get_ports rst_n]
    class_path partition_resets -to [get_pins u_part*/rst_n]

    # PORT SLACK
    # Each partition pin of the four copies, named by the port
    foreach pin $partition_inputs {
        port_slack input [get_full_name $pin] -to $pin
    }
    foreach pin $partition_outputs {
        port_slack output [get_full_name $pin] -through $pin
    }
}

# FAILING ENDPOINTS
# Every setup endpoint below zero, counted by the modules of its start and end point, with the
# worst path of each pair of modules
set failing [dict create]
set path_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
foreach path_end $path_ends {
    set names [list [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]]
    set modules {}
    foreach name $names {
        regexp {^([^./]+)} $name -> module
        lappend modules $module
    }
    set key [join $modules " "]
    set slack [expr {[$path_end slack] * 1e9}]
    if {![dict exists $failing $key]} {
        dict set failing $key [list 1 $slack {*}$names]
        continue
    }
    lassign [dict get $failing $key] count worst start end
    if {$slack < $worst} {
        lassign [list $slack {*}$names] worst start end
    }
    dict set failing $key [list [incr count] $worst $start $end]
}
puts "failing total [llength $path_ends]"
dict for {key value} $failing {
    lassign $value count worst start end
    puts [format "failing %s %d %.3f %s %s" $key $count $worst $start $end]
}

# CLOCKS
# Late arrival of the rising edge at the registers that it alone reaches, derates included, with
# the SRAMs and the partitions' clock pins apart: count, earliest, mean, latest and their spread.
proc clock_line {clock_name kind pins} {
    if {[llength $pins] == 0} {
        return
    }
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    set first [lindex $arrivals 0]
    set last [lindex $arrivals end]
    puts [format "clock %s %s %d %.3f %.3f %.3f %.3f" $clock_name $kind [llength $arrivals] $first \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $last [expr {$last - $first}]]
}

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set flops {}
    set macros {}
    set partition_pins {}
    foreach pin [all_registers -rise_clock $clock_name -clock_pins] {
        set pin_clocks {}
        foreach pin_clock [get_property $pin clocks] {
            lappend pin_clocks [get_name $pin_clock]
        }
        if {$pin_clocks ne [list $clock_name]} {
            continue
        }
        set ref_name [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match RM_IHPSG13_* $ref_name]} {
            lappend macros $pin
        } elseif {$ref_name eq "fsi_part"} {
            lappend partition_pins $pin
        } else {
            lappend flops $pin
        }
    }
    clock_line $clock_name registers $flops
    clock_line $clock_name srams $macros
    clock_line $clock_name partition_pins $partition_pins
}

# CELLS
# Count and area of each kind of cell: the tree's buffers and inverters by the names that the tree
# builder gives them, flops, delay cells, other buffers and inverters, the rest of the logic, the
# SRAMs, the partitions and the pad ring.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set kinds {clock_tree flops delay buffers logic srams partitions pads}
foreach kind $kinds {
    set cell_count($kind) 0
    set cell_area($kind) 0.0
}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set master_name [$master getName]
    if {$master_name eq "fsi_part"} {
        set kind partitions
    } elseif {[$master isBlock]} {
        set kind srams
    } elseif {[string match PAD* [$master getType]] || [string match bondpad* $master_name]} {
        set kind pads
    } elseif {[string match clk* [$instance getName]]} {
        set kind clock_tree
    } elseif {[regexp {^sg13g2_(sdf|dfr|dll|dlh)} $master_name]} {
        set kind flops
    } elseif {[string match sg13g2_dlygate* $master_name]} {
        set kind delay
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
        set kind buffers
    } elseif {[regexp {^sg13g2_(fill|decap|antenna)} $master_name]} {
        continue
    } else {
        set kind logic
    }
    incr cell_count($kind)
    set cell_area($kind) [expr {$cell_area($kind) + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
}
foreach kind $kinds {
    puts [format "cells %s %d %.0f" $kind $cell_count($kind) $cell_area($kind)]
}
report_design_area
puts "end"
