# SCAN CLOCK
# In shift mode the scan clock mux puts core_clk on the adc_clk domain too, so one clock
# reaches every flop.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# MODE
# Shift mode: test_mode selects core_clk at the scan clock mux and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# PORTS
# The tester drives and samples every port against the scan clock and takes 8 ns of the 40 ns
# cycle outside the partition. A chain that begins on a falling-edge flop still has half a
# cycle. adc_clk is a plain input here, because the scan clock mux has deselected it.
source /opt/signoff/sdc.tcl
set shift_inputs [get_ports {adc_clk adc_lane* adc_frame cfg_req cfg_we cfg_addr* cfg_wdata* swp_* ref_* fit_sel* scan_in*}]
set shift_outputs [get_ports {cfg_ack cfg_rdata* dec_* fit_sum_* stat_* scan_out*}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 8.0 $shift_inputs
set_input_delay {*}$outside -min 0.1 $shift_inputs
set_output_delay {*}$outside -max 8.0 $shift_outputs
set_output_delay {*}$outside -min 0.0 $shift_outputs

# RESET
# With test_mode set, rst_n drives the clear pin of every flop directly. Its delay counts from
# the scan clock edge at the pin only so that the port is constrained, and half a scan cycle
# bounds its tree.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to the scan clock.
set_false_path -hold -from [get_ports rst_n]
