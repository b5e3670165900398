include = ["signoff/fsi_part.limits.toml", "signoff/power_$power_run.toml"]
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
scheme = "reset"
from = ["u_part_control.arm"]
to = ["u_adc_capture.u_arm_sync.stage1"]
reason = "arm is a level that is high for a whole sweep and qualifies the frames taken; its synchronizer's first stage takes it on adc_clk and also clears while it is low, with no edge, so that it falls at once and rises through two stages like a reset release, and an arming taken before a clock stop dies with the disarming; test mode leaves only the reset on the clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_part_control.sweep_odd"]
reason = "sweep_odd changes only on the edge at which arm rises, to the sweep_next that the core has read back from the ADC side, and holds until the next arming; a pair read while both bits change holds the old sweep_odd, which is not sweep_next, so it starts nothing"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_capture.u_arm_sync.q", "u_adc_capture.u_sweep_odd_sync.q", "u_adc_capture.sweep_next"]
reason = "the ADC side's synchronized pair and sweep_next, read back as levels that change at most once an ADC period; the core takes a reading only once it is the same on two core edges in a row"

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
