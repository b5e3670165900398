source [file join [file dirname [info script]] ../../constraints/fsi_part.func.sdc]

# SCAN ENABLE
# The flow leaves scan_en free, so that repair also sizes its tree and the scan inputs of the
# swapped flops. The sign-off modes hold it by case analysis. scan_en is static in functional
# mode and changes only between 40 ns shift cycles, so it gets the whole cycle inside.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -max 0.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports scan_en]
