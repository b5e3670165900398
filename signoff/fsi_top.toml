include = "signoff/fsi_top.limits.toml"
design = "designs/fsi_top.json"

[files]
synth = "build/fsi_top/synth.v"
def = "build/fsi_top/final.def"
gds = "build/fsi_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fsi_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsi_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "fsi_part"
lef = "build/fsi_part/fsi_part.lef"
gds = "build/fsi_part/final.gds"
lib = { slow = "build/fsi_part/fsi_part_slow.lib", typical = "build/fsi_part/fsi_part_typ.lib", fast = "build/fsi_part/fsi_part_fast.lib" }

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds the test pins low"

[[crossing]]
scheme = "synchroniser"
from = ["sweep_trig", "sweep_dir", "rst_n"]
reason = "asynchronous pins, each through a two-flop synchronizer in the clock hub"

# Scan ports are timed only in shift mode, against the tester's strobe.
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 12.0]

[[timing.macro_pin]]
name = ["*u_pad_ring_out_*/pad", "*u_pad_ring_out_frame*/pad", "*u_pad_result_ready*/pad", "*u_pad_scan_out_*/pad"]
reason = "the 5 pF board load is beyond the output pads' Liberty limits of 2.1 pF and 1.2 ns; their tables reach 30 pF"
