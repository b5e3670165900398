kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[timing.clock]]
name = ["core_clk*"]
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["adc_clk*"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["ring_clk*"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["adc_lane*", "adc_frame*"]
modes = ["func"]
input_ns = [3.0, 7.0]
both_edges = true
against = "pin"

[[timing.port]]
name = ["ring_in*"]
modes = ["func"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = ["ring_out*"]
modes = ["func"]
output_ns = [0.0, 25.0]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 5000.0

[[goal]]
figure = "bench_samples_per_kcycle"
min = 2660

[[goal]]
figure = "core_area_um2"
max = 7000000
