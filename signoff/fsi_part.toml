include = "signoff/fsi_part.limits.toml"
design = "designs/fsi_part.json"

[files]
synth = "build/fsi_part/synth.v"
def = "build/fsi_part/final.def"
gds = "build/fsi_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fsi_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsi_part.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# In the top's RTL, which the bench runs around the partition
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds the test pins low"

# The bench runs the whole chip, so the pad cells' views come along.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# PORT BUDGETS
# Every port but the clocks, the reset and the ADC pins is registered inside, so the top and
# the partition share the cycle; 4.0 ns of it lies outside the partition.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["cfg_*", "swp_*", "ref_*", "fit_*", "dec_*", "stat_*"]
modes = ["func"]
input_ns = [0.1, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# The chip's 3.0 ns window at the pads, less 0.8 ns for the pad and the wire to the partition
[[timing.port]]
name = ["adc_lane*", "adc_frame"]
modes = ["func"]
input_ns = [2.2, 7.8]
both_edges = true
against = "pin"

[[timing.port]]
name = ["adc_*", "cfg_*", "swp_*", "ref_*", "fit_*", "dec_*", "stat_*", "scan_*"]
modes = ["shift"]
input_ns = [0.1, 8.0]
output_ns = [0.0, 8.0]
