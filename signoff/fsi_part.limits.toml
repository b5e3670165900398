kind = "block"
kit = "ihp-sg13g2"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Outline at 64% utilization: standard cells and SRAMs of the frozen RTL at sign-off
# (816,700 um2) over 0.64, with the core's inset to the die.
[[goal]]
figure = "die_area_um2"
max = 1300000
