# MODE
# Test controls are static low in functional use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan inputs are tied low on the board outside test, and the chains are only shifted in test mode.
set_case_analysis 0 [get_ports {scan_in[*]}]

# CORE_CLK
create_clock -name core_clk -period 6.666 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ADC_CLK
# The ADC clocks reach no register of the top. Their crossings into core_clk lie inside the
# partitions and are bounded there.
foreach adc {0 1 2 3} {
    create_clock -name adc_clk$adc -period 20.0 [get_ports adc_clk$adc]
    set_clock_uncertainty -setup 0.4 [get_clocks adc_clk$adc]
    set_clock_uncertainty -hold 0.05 [get_clocks adc_clk$adc]
}

# A partition's timing view serves both modes, so it leaves the scan clock mux open and its ADC
# lanes also have checks against its core_clk pin, which hold only in shift mode. In functional
# mode these checks have no meaning. The lanes are bounded there by one ADC period from their
# clock edge, input delay included, and asynchronous clocks have no hold relation.
foreach adc {0 1 2 3} {
    set_max_delay 20.0 -ignore_clock_latency -from [get_clocks adc_clk$adc] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks adc_clk$adc] -to [get_clocks core_clk]
}

# RING_CLK
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# PAD ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ADC LANES
# The lanes carry double data rate, valid 3.0 ns either side of both clock edges at the pins,
# so the data settles 7.0 ns after one edge and holds 3.0 ns past it.
foreach adc {0 1 2 3} {
    set lanes [get_ports [list adc_lane${adc}\[*\] adc_frame$adc]]
    set_input_delay -clock adc_clk$adc -max 7.0 $lanes
    set_input_delay -clock adc_clk$adc -min 3.0 $lanes
    set_input_delay -clock adc_clk$adc -clock_fall -add_delay -max 7.0 $lanes
    set_input_delay -clock adc_clk$adc -clock_fall -add_delay -min 3.0 $lanes
}

# RING
set ring_inputs [get_ports {ring_in[*] ring_in_frame}]
set_input_delay -clock ring_clk -max 20.0 $ring_inputs
set_input_delay -clock ring_clk -min 0.0 $ring_inputs

set ring_outputs [get_ports {ring_out[*] ring_out_frame}]
set_output_delay -clock ring_clk -max 25.0 $ring_outputs
set_output_delay -clock ring_clk -min 0.0 $ring_outputs

# RING AND CORE CROSSINGS
# ring_if hands requests and answers across by toggles through two-flop synchronizers, with the
# fields held until the toggle has crossed. A bound of one core period keeps the held fields
# ahead of their toggle. Hold has no meaning between unrelated clocks.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Same handshake in the other direction.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ASYNCHRONOUS INPUTS
# Levels with no clock of their own at the board. Each is referred to core_clk only to give its
# bound a start. The bound replaces the setup check, and hold has no meaning for them.
set async_inputs [get_ports {sweep_trig sweep_dir rst_n}]
set_input_delay -clock core_clk 0.0 $async_inputs

# sweep_trig feeds only the first flop of its synchronizer. The trigger latency leaves one core
# cycle for pad, wire and insertion difference, of which the pad and wire may use 3 ns.
set_max_delay 3.0 -ignore_clock_latency -from [get_ports sweep_trig] -to [all_registers -data_pins]
set_false_path -hold -from [get_ports sweep_trig]

# sweep_dir is synchronized beside the trigger and set up 20 ns ahead of it at the pins, so a
# bound well inside that setup time keeps it ahead of the trigger.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports sweep_dir] -to [all_registers -data_pins]
set_false_path -hold -from [get_ports sweep_dir]

# rst_n asserts every domain at once and is released through each domain's own synchronizer,
# so only its assertion needs a bound.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# PARTITION RESETS
# A partition's rst_n is its own asynchronous reset, from the pad or a soft reset bit, and the
# partition releases it through its synchronizers. The bound keeps assertion within two cycles,
# and the pin has no hold check to cut.
set_max_delay 10.0 -ignore_clock_latency -to [get_pins u_part*/rst_n]

# ASYNCHRONOUS OUTPUTS
# result_ready is a level that the host polls, with no clock of its own at the board. It is
# referred to core_clk only to start its bound.
set_output_delay -clock core_clk 0.0 [get_ports result_ready]
set_max_delay 15.0 -ignore_clock_latency -to [get_ports result_ready]
set_false_path -hold -to [get_ports result_ready]

# Scan outputs carry no function outside test mode and are not strobed.
set_output_delay -clock core_clk 0.0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]
