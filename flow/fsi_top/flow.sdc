source [file join [file dirname [info script]] ../../constraints/fsi_top.func.sdc]

# SCAN ENABLE
# The flow leaves scan_en free, so that repair also sizes its tree and the scan inputs of the
# swapped flops. The sign-off modes hold it by case analysis. scan_en changes only between
# 40 ns shift cycles, so it gets the whole functional cycle inside.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk -max 0.0 [get_ports scan_en]
set_input_delay -clock core_clk -min 0.0 [get_ports scan_en]

# DATA SLEW
# The partition's flow holds data edges to 0.8 ns, and the top's long nets across the spine and
# into the partitions get the same limit.
set_max_transition 0.8 [current_design]

# CLOCK SLEW
# Sign-off holds clock pins to 150 ps at the typical corner, and its extraction reads them slower
# than the flow's.
set_max_transition 0.12 -clock_path [all_clocks]
