# MODE
# Shift: test_mode routes every domain's clock to the core_clk pad and bypasses the reset
# synchronizers, and scan_en selects the scan inputs of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# rst_n is held released while the chains shift, so no scan flop is cleared midway.
set_case_analysis 1 [get_ports rst_n]

# The tester holds the functional inputs still during shift. Their clocks are replaced by
# core_clk in the scan clock muxes, so they carry no clock here.
set_case_analysis 0 [get_ports {adc_clk0 adc_clk1 adc_clk2 adc_clk3 ring_clk}]
set_case_analysis 0 [get_ports {adc_lane0[*] adc_lane1[*] adc_lane2[*] adc_lane3[*]}]
set_case_analysis 0 [get_ports {adc_frame0 adc_frame1 adc_frame2 adc_frame3}]
set_case_analysis 0 [get_ports {ring_in[*] ring_in_frame sweep_trig sweep_dir}]

# SHIFT CLOCK
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# PAD ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN PORTS
# The tester changes scan_in 8 to 12 ns after each rising core_clk edge at the pad, so the
# chains' first flops, clocked some 4 ns after the pad, hold the previous bit.
set_input_delay -clock core_clk -max 12.0 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 8.0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max 12.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL OUTPUTS
# The tester does not strobe the ring and result_ready while the chains shift.
set functional_outputs [get_ports {ring_out[*] ring_out_frame result_ready}]
set_output_delay -clock core_clk 0.0 $functional_outputs
set_false_path -to $functional_outputs
