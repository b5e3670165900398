source [file join [file dirname [info script]] eco12_steps.tcl]

eco_load
eco12_report_chains before [eco12_chains]

# RELEASED LOGIC
set arm [eco_register u_part_control.arm]
set arm_sync [eco_register u_adc_capture.u_arm_sync.q]
set arm_stage1 [eco_register u_adc_capture.u_arm_sync.stage1]
set armed [eco_register u_adc_capture.armed]
set sweep_start [eco_q u_part_control.sweep_start]
set swp_start_q [eco_q u_part_control.swp_start_q]

set flushed {}
foreach name {
    u_channel_serializer.remaining\[0\] u_channel_serializer.remaining\[1\] u_channel_serializer.smp_valid
    u_hilbert_fir.in_valid u_hilbert_fir.diff_valid u_hilbert_fir.product_valid
    u_hilbert_fir.tree_valid\[1\] u_hilbert_fir.fir_valid
    u_cordic_vector.stage_valid\[0\] u_cordic_vector.stage_valid\[1\] u_cordic_vector.stage_valid\[2\]
    u_cordic_vector.stage_valid\[3\] u_cordic_vector.stage_valid\[4\] u_cordic_vector.stage_valid\[5\]
    u_cordic_vector.stage_valid\[6\] u_cordic_vector.stage_valid\[7\] u_cordic_vector.cor_valid
    u_unwrap_decimate.step_valid u_unwrap_decimate.phase_valid u_unwrap_decimate.sum_valid
    u_unwrap_decimate.pt_valid u_unwrap_decimate.started\[0\] u_unwrap_decimate.started\[1\]
    u_unwrap_decimate.started\[2\] u_unwrap_decimate.started\[3\]
} {
    lappend flushed [eco_register [string map {\\ {}} $name]]
}
set quiet {}
for {set bit 0} {$bit < 7} {incr bit} {
    lappend quiet [eco_register u_part_control.quiet_count\[$bit\]]
}

# The start decode: arm_rise_n = ~(arm_sync & ~armed), and its inverter gives arm_rise.
set start_gate [eco12_find_gate sg13g2_nand2b_1 [list B [eco12_q $arm_sync] A_N [eco12_q $armed]]]
set arm_rise ""
foreach iterm [[eco12_output $start_gate] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]] && ![$iterm isOutputSignal]} {
        set arm_rise [eco12_output $inst]
    }
}
if {$arm_rise eq ""} {
    utl::error FLW 957 "ECO: no inverter after [$start_gate getName]."
}

set ::eco_counters [concat $flushed $quiet [list $arm_sync $armed $arm]]
eco_timing released

# CORE SIDE
# sweep_odd flips one cycle after arm falls: D = sweep_odd ^ (arm_q & ~arm).
set arm_q [eco12_flop {u_part_control.arm_q$_DFF_PN0_} u_part_control.arm_q $arm [list D [eco12_q $arm]]]
set sweep_odd [eco12_flop {u_part_control.sweep_odd$_DFFE_PN0P_} u_part_control.sweep_odd $arm {}]
set disarmed [eco_gate sg13g2_nor2b_1 eco12_disarmed [list A [eco12_q $arm] B_N [eco12_q $arm_q]]]
set odd_next [eco_gate sg13g2_xor2_1 eco12_sweep_odd_d [list A [eco12_q $sweep_odd] B $disarmed]]
[$sweep_odd findITerm D] connect $odd_next

# ADC SIDE
# Two-stage synchronizer of sweep_odd and the parity that the next sweep carries. The start gate
# then reads sweep_odd_sync ^ sweep_next where it read armed: arm_rise = arm_sync & (odd == next).
# The arm synchronizer's leaf already drives eight sinks, so the new flops take the nearest ADC
# leaves with room: both synchronizer stages on one, sweep_next on the next.
set sync_leaf [eco12_leaf $arm_stage1 2]
set odd_stage1 [eco12_flop {u_adc_capture.u_sweep_odd_sync.stage1$_DFF_PN0_} u_adc_capture.u_sweep_odd_sync.stage1 \
    $arm_stage1 [list D [eco12_q $sweep_odd]] $sync_leaf]
set odd_sync [eco12_flop {u_adc_capture.u_sweep_odd_sync.q$_DFF_PN0_} u_adc_capture.sweep_odd_sync \
    $arm_stage1 [list D [eco12_q $odd_stage1]] $sync_leaf]
set sweep_next [eco12_flop {u_adc_capture.sweep_next$_DFFE_PN0P_} u_adc_capture.sweep_next $arm_stage1 {} \
    [eco12_leaf $arm_stage1 1]]
set next_d [eco_gate sg13g2_xor2_1 eco12_sweep_next_d [list A [eco12_q $sweep_next] B $arm_rise]]
[$sweep_next findITerm D] connect $next_d
set other_sweep [eco_gate sg13g2_xor2_1 eco12_sweep_other [list A [eco12_q $odd_sync] B [eco12_q $sweep_next]]]
[$start_gate findITerm A_N] disconnect
[$start_gate findITerm A_N] connect $other_sweep
# PRIORITY OF A NEW SWEEP
# Synthesis left arm_rise out of the take branch of these registers, because the released arm_rise
# needed armed low and so never met a take. A sweep can now start while armed: first_pending sets,
# overflow and tag[3] clear, and the start_frame enable, ~(at_start & take), is forced off.
set first_pending [eco_register u_adc_capture.first_pending]
set first_d [eco_gate sg13g2_or2_1 eco12_first_pending_d [list A $arm_rise B [[$first_pending findITerm D] getNet]]]
[$first_pending findITerm D] disconnect
[$first_pending findITerm D] connect $first_d
set restarted [list $first_pending]
foreach {name label} {u_adc_capture.overflow overflow u_adc_capture.tag\[3\] tag_3} {
    set inst [eco_register [string map {\\ {}} $name]]
    eco_clear_register $inst $arm_rise eco12_${label}_d
    lappend restarted $inst
}
set enable_gate [eco12_find_gate sg13g2_nand2b_1 [list B [eco_q u_adc_capture.at_start]]]
set enable_n [eco12_output $enable_gate]
set enable_loads {}
foreach iterm [$enable_n getITerms] {
    if {![$iterm isOutputSignal]} { lappend enable_loads $iterm }
}
set hold_n [eco_gate sg13g2_or2_1 eco12_start_frame_hold [list A $enable_n B $arm_rise]]
foreach iterm $enable_loads {
    $iterm disconnect
    $iterm connect $hold_n
}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend restarted [eco_register u_adc_capture.start_frame\[$bit\]]
}

set ::eco12_flop_nets {u_part_control.arm_q u_part_control.sweep_odd u_adc_capture.u_sweep_odd_sync.stage1
    u_adc_capture.sweep_odd_sync u_adc_capture.sweep_next}

# FLUSH
# sweep_start clears every valid flag of the serializer, filter, CORDIC and unwrap stages, through
# a buffer of its own, so that the released loads of sweep_start keep their wire.
set flush [eco_gate sg13g2_buf_2 eco12_flush [list A $sweep_start]]
foreach inst $flushed {
    set name [string map {. _ \[ _ \] {} \\ {}} [regsub {\$.*$} [$inst getName] {}]]
    eco_clear_register $inst $flush eco12_flush_$name
}
# A point on pt_valid in the sweep_start cycle is one of the aborted sweep: every functional load
# of pt_valid reads it through a gate that sweep_start closes. The scan path keeps its wire.
set point [eco_q u_unwrap_decimate.pt_valid]
set point_loads {}
foreach iterm [$point getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    lappend point_loads $iterm
}
if {[llength $point_loads] == 0} {
    utl::error FLW 962 "ECO: pt_valid has no functional load."
}
set point_valid [eco_gate sg13g2_nor2b_1 eco12_point_valid [list A $flush B_N $point]]
foreach iterm $point_loads {
    utl::report "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reads pt_valid through eco12_point_valid"
    $iterm disconnect
    $iterm connect $point_valid
}
eco_clear_tree $flush eco12_flush

# QUIET COUNT
# swp_start_q loads 64: bits 5 to 0 clear, and bit 6, which synthesis keeps inverted, clears too.
set quiet_end [eco_gate sg13g2_buf_2 eco12_quiet_end [list A $swp_start_q]]
set bit 0
foreach inst $quiet {
    eco_clear_register $inst $quiet_end eco12_quiet_d_$bit
    incr bit
}

# SCAN
# The ADC side's flops go into the ADC chain ahead of the arm synchronizer, the core's ahead of arm.
set chains [eco12_chains]
set adc_chain [eco12_chain_of $chains $arm_stage1]
set core_chain [eco12_chain_of $chains $arm]
if {$adc_chain ne [eco12_chain_of $chains [eco_register u_adc_capture.frame_valid]] || $adc_chain eq $core_chain} {
    utl::error FLW 958 "ECO: the ADC flops are not in a chain of their own ($adc_chain, $core_chain)."
}
eco12_stitch $arm_stage1 [list $odd_stage1 $odd_sync $sweep_next]
eco12_stitch $arm [list $arm_q $sweep_odd]
eco12_report_chains after [eco12_chains]

set ::eco_counters [concat $::eco_counters $restarted $::eco12_flops]

# LAYOUT
eco12_place [list [list $odd_stage1 $odd_sync [eco12_center_of [list $arm_stage1 $arm_sync]]]]
eco_route
eco_repair
eco_refill
eco_route_check fill
eco_check_unmoved final
eco12_report fsi_part eco/fsi_part_eco12.tcl
eco_write
eco_gds
