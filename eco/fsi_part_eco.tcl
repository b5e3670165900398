source [file join [file dirname [info script]] eco_steps.tcl]
set ::eco_new_cells {}

eco_load

# DECODE INPUTS
set request [eco_q u_part_control.cfg_req_q]
set acknowledge [eco_q u_part_control.cfg_ack]
set write [eco_q u_part_control.cfg_we_q]
for {set bit 0} {$bit < 8} {incr bit} {
    set address($bit) [eco_q u_part_control.cfg_addr_q\[$bit\]]
}

# COUNTER
# Bits 0 and 1 never leave 0 (the count steps by 4); their flops stay, and are cleared alike.
set counter {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend counter [eco_register u_part_control.sample_count\[$bit\]]
}
set ::eco_counters $counter
eco_timing released

# WRITE DECODE
# clear = cfg_req_q & ~cfg_ack & cfg_we_q & (cfg_addr_q[7:0] == 8'h10)
set address_low [eco_gate sg13g2_nor4_1 eco_sample_clear_addr_low \
    [list A $address(0) B $address(1) C $address(2) D $address(3)]]
set address_high [eco_gate sg13g2_nor3_1 eco_sample_clear_addr_high \
    [list A $address(5) B $address(6) C $address(7)]]
set address_miss [eco_gate sg13g2_nand3_1 eco_sample_clear_addr_miss \
    [list A $address_low B $address_high C $address(4)]]
set write_miss [eco_gate sg13g2_nand3b_1 eco_sample_clear_write_miss \
    [list A_N $acknowledge B $request C $write]]
set clear [eco_gate sg13g2_nor2_1 eco_sample_clear [list A $write_miss B $address_miss]]

# COUNTER GATES
foreach inst $counter {
    set bit [regsub {.*\\\[([0-9]+)\\\].*} [$inst getName] {\1}]
    eco_clear_register $inst $clear eco_sample_count_d_$bit
}
eco_clear_tree $clear eco_sample_clear

# LAYOUT
eco_place
eco_route
eco_repair
eco_refill
eco_route_check fill
eco_check_unmoved final
eco_report fsi_part
eco_write
eco_gds
