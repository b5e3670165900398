source [file join [file dirname [info script]] eco_steps.tcl]
set ::eco_new_cells {}

eco_load

# DECODE INPUTS
set state0 [eco_q u_reg_bank.state\[0\]]
set state1 [eco_q u_reg_bank.state\[1\]]
set request [eco_q u_ring_if.acc_req]
set write [eco_q u_ring_if.acc_we]
for {set bit 0} {$bit < 16} {incr bit} {
    set address($bit) [eco_q u_ring_if.acc_addr\[$bit\]]
}

# COUNTERS
# Each by its address: 0x0011, 0x0012, 0x0013 and 0x0016.
set counters {
    u_sweep_ctrl.triggers_refused    0x0011
    u_sweep_ctrl.sweeps              0x0012
    u_result_writer.unpaired         0x0013
    u_result_writer.records_dropped  0x0016
}
foreach {counter code} $counters {
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend registers($counter) [eco_register $counter\[$bit\]]
    }
}
set ::eco_counters [concat {*}[lmap {counter code} $counters {set registers($counter)}]]
eco_timing released

# SHARED DECODE
# miss is low for a write from the idle state to 0x0010 to 0x0017:
# state == 0, acc_req, acc_we, acc_addr[15:4] == 0x001 and acc_addr[3] == 0.
set idle [eco_gate sg13g2_nor2_1 eco_clear_idle [list A $state0 B $state1]]
set zero_15_12 [eco_gate sg13g2_nor4_1 eco_clear_addr_15_12 \
    [list A $address(15) B $address(14) C $address(13) D $address(12)]]
set zero_11_8 [eco_gate sg13g2_nor4_1 eco_clear_addr_11_8 \
    [list A $address(11) B $address(10) C $address(9) D $address(8)]]
set zero_7_5 [eco_gate sg13g2_nor3_1 eco_clear_addr_7_5 [list A $address(7) B $address(6) C $address(5)]]
set page_miss [eco_gate sg13g2_nand4_1 eco_clear_page_miss \
    [list A $zero_15_12 B $zero_11_8 C $zero_7_5 D $address(4)]]
set write_miss [eco_gate sg13g2_nand3_1 eco_clear_write_miss [list A $idle B $request C $write]]
set miss [eco_gate sg13g2_or3_1 eco_clear_miss [list A $page_miss B $write_miss C $address(3)]]
for {set bit 0} {$bit < 3} {incr bit} {
    set address_n($bit) [eco_gate sg13g2_inv_1 eco_clear_addr_n$bit [list A $address($bit)]]
}

# COUNTER CLEARS
# One NOR4 of miss and the low three address bits, each taken true or inverted, per counter;
# then D_new = D_old & ~clear in front of every bit.
foreach {counter code} $counters {
    set inputs [list A $miss]
    foreach pin {B C D} bit {2 1 0} {
        set level [expr {($code >> $bit) & 1}]
        lappend inputs $pin [expr {$level ? $address_n($bit) : $address($bit)}]
    }
    set name [lindex [split $counter .] end]
    set clear [eco_gate sg13g2_nor4_1 eco_clear_$name $inputs]
    set bit 0
    foreach inst $registers($counter) {
        eco_clear_register $inst $clear eco_${name}_d_$bit
        incr bit
    }
    eco_clear_tree $clear eco_clear_$name
}

# LAYOUT
eco_place
eco_route
eco_repair
eco_refill
eco_route_check fill
eco_check_unmoved final
eco_report fsi_top
eco_write
eco_gds
