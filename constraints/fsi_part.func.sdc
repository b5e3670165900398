# CORE CLOCK
create_clock -name core_clk -period 6.666 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ADC CLOCK
create_clock -name adc_clk -period 20.0 [get_ports adc_clk]
set_clock_uncertainty -setup 0.4 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk]

# MODE
# Functional mode: test_mode selects adc_clk at the scan clock mux and bypasses no synchronizer.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# CORE_CLK PORTS
# Every one of these ports is registered inside the partition. The top's register, its wire
# across the spine and the channel take 4.0 ns of the 6.666 ns cycle, and the partition keeps
# 2.47 ns after setup uncertainty for the pin, its buffer and the register beside the edge.
source /opt/signoff/sdc.tcl
set core_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata* swp_* ref_* fit_sel*}]
set core_outputs [get_ports {cfg_ack cfg_rdata* dec_* fit_sum_* stat_*}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4.0 $core_inputs
set_input_delay {*}$outside -min 0.1 $core_inputs
set_output_delay {*}$outside -max 4.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# SCAN PORTS
# In functional mode nothing outside drives or samples the scan pins, and chain 0 runs from
# the inner corner to the ADC corner and back. They keep only 0.5 ns outside, so that the
# cycle still bounds their wires.
set_input_delay {*}$outside -max 0.5 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 0.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# ADC PORTS
# The lanes are source synchronous with adc_clk, so their delays count from the adc_clk pin and
# not from the mean register arrival. The chip window is 3.0 ns either side of each edge. The
# pads and the top's wires to the partition pins may skew data against the clock by 0.8 ns
# (input pad rise 0.13 ns against fall 0.82 ns at the slow corner, 5% derates and 0.05 ns of
# wire), which leaves 2.2 ns either side at the partition pins: 10 - 2.2 = 7.8 ns late and
# 2.2 ns early against each edge.
set adc_inputs [get_ports {adc_lane* adc_frame}]
set_input_delay -clock adc_clk -max 7.8 $adc_inputs
set_input_delay -clock adc_clk -min 2.2 $adc_inputs
set_input_delay -clock adc_clk -clock_fall -max 7.8 -add_delay $adc_inputs
set_input_delay -clock adc_clk -clock_fall -min 2.2 -add_delay $adc_inputs

# ADC AND CORE CROSSINGS
# adc_clk and core_clk are asynchronous. Every crossing is a two-flop synchronizer, a Gray
# pointer of the FIFO or data held stable behind one of them, so only the wire is bounded:
# 6.0 ns, under one core period, keeps the bits of a Gray pointer within one read cycle.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# RESET
# rst_n is asynchronous and reaches only the clear pins of the reset synchronizers, whose
# release is timed inside each domain. Its delay counts from the core_clk edge at the pin,
# without the tree's latency, only so that the port is constrained. 3.0 ns bounds its wire
# from the inner corner to the ADC corner.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_max_delay 3.0 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_n]
