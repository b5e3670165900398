source [file join [file dirname [info script]] ../../constraints/fsi_part.func.sdc]

# SCAN ENABLE
# The flow leaves scan_en free, so that repair also sizes its tree and the scan inputs of the
# swapped flops. The sign-off modes hold it by case analysis. scan_en is static in functional
# mode and changes only between 40 ns shift cycles, so it gets the whole cycle inside.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -max 0.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports scan_en]

# DATA SLEW
# Liberty allows edges of over 2 ns. A flop that drove 0.26 pF across the upper SRAM row with a
# 1.6 ns edge met setup by the router's reading and missed by sign-off's, so the flow holds data
# edges to 0.8 ns and buffers such nets.
set_max_transition 0.8 [current_design]

# CLOCK SLEW
# Sign-off holds clock pins to 150 ps at the typical corner, and its extraction read them up to
# 1.4 times slower than the flow's. At 120 ps at the slow corner one leaf, whose last register
# repair had moved 150 um from its cluster, read 174 ps at sign-off, so the flow's limit is 100 ps.
set_max_transition 0.10 -clock_path [all_clocks]
