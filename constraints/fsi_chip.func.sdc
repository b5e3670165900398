# ADC AND CORE CROSSINGS
# The partition bounds these crossings in its own constraints, which the flat netlist does not
# carry. They are given again here with the top's clock names, or the timer would relate 20 ns
# to 6.666 ns edges and report every synchronizer as a miss.
foreach adc {0 1 2 3} {
    set_max_delay 6.0 -ignore_clock_latency -from [get_clocks adc_clk$adc] -to [get_clocks core_clk]
    set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk$adc]
    set_false_path -hold -from [get_clocks adc_clk$adc] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk$adc]
}

# PARTITION RESETS
# The top bounds a partition's rst_n at the pin and the partition bounds it from its port, 10.0
# and 3.0 ns. A hierarchical pin ends no path in the flat netlist, so the sum is set through it,
# from the pad too, where the top's own bound from rst_n would otherwise take the whole path.
# The partition releases its reset through its own synchronizers, and has no hold check on it.
set_max_delay 13.0 -ignore_clock_latency -through [get_pins u_part*/rst_n]
set_max_delay 13.0 -ignore_clock_latency -from [get_ports rst_n] -through [get_pins u_part*/rst_n]
set_false_path -hold -through [get_pins u_part*/rst_n]
