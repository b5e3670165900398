include = ["signoff/fsi_part.limits.toml", "signoff/power_$power_run.toml"]
design = "designs/fsi_part_eco12.json"

# RELEASE 1.2 ECO
# Release 1.1's partition with both errata fixed, made on its routed database
# (eco/fsi_part_eco12.tcl): a sweep starts on the sweep_odd code, and sweep_start flushes the
# datapath. synth is the 1.2 RTL's own synthesis, which equiv proves the ECO netlist against.
[files]
synth = "build/eco12/fsi_part/synth.v"
def = "build/eco12/fsi_part/final.def"
gds = "build/eco12/fsi_part/final.gds"

# clock_tree cannot hold: the five new flops are new sinks on a leaf of the core_clk tree and on
# two leaves of the ADC clock tree, although no clock tree cell moves or changes size. The arm
# synchronizer's own ADC leaf already drives eight sinks, Liberty's fanout limit.
[frozen]
start = "build/eco/fsi_part/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "netlist and logic change by five new flops, their gates, a flush gate in front of 25 valid and started flags, a load gate in front of the 7 quiet count bits and the new sweep's priority in four ADC registers, and a gate in front of pt_valid's loads; clock_tree by the new sinks on one core_clk leaf and two ADC leaves, and base_layers by the new cells"

# ECO estimate from the edit list (set after the first ECO runs, and kept since): 5 flops, 4 gates
# of the sweep code, a buffer and 25 gates of the flush with 4 buffers for its fanout, a buffer and
# 7 gates of the quiet count, 4 gates that give a new sweep priority over a take and the gate in
# front of pt_valid's loads (52 cells), and up to 9 buffers that the repair may add
[[goal]]
figure = "cells_added"
max = 61

[[goal]]
figure = "cells_moved"
max = 0

# The edit touches about 100 nets: the 28 D pins' old and new nets, the nets of the new flops and
# gates, the clock, reset and scan enable leaves that the new flops join, the two scan links and
# the inputs that the new gates load. Up to 35 neighbours may be moved aside by the detailed
# router, in release 1.1's proportion (21 of 106).
[[goal]]
figure = "nets_rerouted"
max = 140

[[mode]]
name = "func"
sdc = ["constraints/fsi_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsi_part.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds the test pins low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]",
         "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]",
         "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
         "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "every partition register holds 16 bits or fewer, and a write drops bits 31:16"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_adc_reset.stage1", "u_adc_reset.stage2", "u_part_control.u_core_reset.stage1", "u_part_control.u_core_reset.stage2"]
reason = "rst_n asserts both domains at once and each releases through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.wr_gray", "u_adc_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per word"

[[crossing]]
scheme = "synchroniser"
from = ["u_part_control.arm"]
reason = "arm and sweep_odd form a Gray-coded pair, one bit changing per core edge: arm qualifies the frames taken, and a sweep starts on a sweep_odd value that the ADC side has not started yet, so no low time of arm needs to be seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_part_control.sweep_odd"]
reason = "sweep_odd flips one core cycle after arm falls and stays until the next disarming, so the pair with arm changes one bit at a time; its two stages abut in one row"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_reset.stage2"]
to = ["u_part_control.u_adc_ready_sync.stage1"]
reason = "the ADC domain's released reset, read as a ready level in the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_adc_fifo.memory"]
to = ["u_part_control.held_word"]
reason = "a FIFO word is read only after its write pointer has passed the synchronizer, so it is stable by then"

[[crossing]]
scheme = "qualified"
from = ["u_adc_capture.start_frame"]
to = ["u_part_control.start_frame_q"]
reason = "START_FRAME is copied when the first-flag word is taken from the FIFO, long after the ADC side made it stable"

# Chain 0 holds the flops of the ADC side, and its last one, which the stitching picks by place,
# drives scan_out[0].
[[crossing]]
scheme = "other"
from = ["u_adc_*"]
to = ["scan_out"]
reason = "only the tester reads scan_out, in shift mode, where core_clk clocks every flop"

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

# POWER RUN
# signoff run ... -D power_run=idle takes the idle run for the power check.
[vars]
power_run = "workload"
