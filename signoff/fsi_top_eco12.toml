include = ["signoff/fsi_top.limits.toml", "signoff/power_$power_run.toml"]
design = "designs/fsi_top_eco12.json"

# RELEASE 1.2
# The top has no logic change in release 1.2. Its release 1.1 database is timed with the 1.2
# partition views and written again (eco/fsi_top_eco12.tcl), and its GDS takes the 1.2 partition's.
# synth is the 1.2 RTL's own synthesis, which equiv proves the netlist against.
[files]
synth = "build/eco12/fsi_top/synth.v"
def = "build/eco12/fsi_top/final.def"
gds = "build/eco12/fsi_top/final_filled.gds"

# No [frozen] table and no ECO goals: the 1.2 top's DEF and netlist are release 1.1's byte for
# byte, and the frozen check does not compare a layout with itself ("frozen.start is the final
# layout itself"). make eco12-diff-fsi_top compares both files with release 1.1's instead, which
# gives 0 cells added, moved or rerouted.

# DRC
# The kit's extra rules take over an hour on this 3.36 mm die; the top runs the main rules and the
# density rules, as a release run does at this size. The partition runs the extra rules too.
[decks]
extra_rules = false

# PAD RING
# The kit's views as the flow's platform holds them, with the pad cells and the bond pad added
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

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

# The partition of release 1.2, whose abstract is the released one unchanged
[[macro]]
name = "fsi_part"
lef = "build/eco12/fsi_part/fsi_part.lef"
gds = "build/eco12/fsi_part/final.gds"
lib = { slow = "build/eco12/fsi_part/fsi_part_slow.lib", typical = "build/eco12/fsi_part/fsi_part_typ.lib", fast = "build/eco12/fsi_part/fsi_part_fast.lib" }
report = "build/signoff/fsi_part_eco12/report.json"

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
from = ["sweep_trig", "sweep_dir"]
reason = "asynchronous pins, each through a two-flop synchronizer in the clock hub"

[[crossing]]
scheme = "other"
from = ["rst_n", "u_reg_bank.soft_reset"]
to = ["u_part*.rst_n"]
reason = "the pad and a soft reset bit make a partition's asynchronous reset, which the partition releases through its own reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_hub.u_core_reset.stage1", "u_clock_hub.u_core_reset.stage2",
      "u_clock_hub.u_ring_reset.stage1", "u_clock_hub.u_ring_reset.stage2"]
modes = ["func"]
reason = "rst_n asserts the top's two domains at once, and each releases through its own reset synchronizer"

# RING INTERFACE
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_if.req_toggle", "u_ring_if.done_toggle"]
reason = "request and answer toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.req_write", "u_ring_if.req_wdata", "u_ring_if.req_addr"]
to = ["u_ring_if.acc_we", "u_ring_if.acc_wdata", "u_ring_if.acc_addr"]
reason = "request fields held from before the request toggle until the answer returns, taken on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.done_data", "u_ring_if.done_error"]
to = ["u_ring_if.last_data", "u_ring_if.last_error"]
reason = "answer fields held from before the answer toggle until the next request, taken on the synchronized toggle"

# SCAN OUTPUTS
[[crossing]]
scheme = "static"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "the last flop of the top's chain 0, a ring_clk flop that stitching picks by place, drives scan_out[0]; scan outputs carry nothing outside shift mode and are not strobed then"

# Scan ports are timed only in shift mode, against the tester's strobe. scan_in changes 8 to
# 12 ns after the rising edge at the pad.
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [8.0, 12.0]

[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 12.0]

[[timing.macro_pin]]
name = ["*u_pad_ring_out_*/pad", "*u_pad_ring_out_frame*/pad", "*u_pad_result_ready*/pad", "*u_pad_scan_out_*/pad"]
reason = "the 5 pF board load is beyond the output pads' Liberty limits of 2.1 pF and 1.2 ns; their tables reach 30 pF"

# POWER RUN
# signoff run ... -D power_run=idle takes the idle run for the power check.
[vars]
power_run = "workload"
