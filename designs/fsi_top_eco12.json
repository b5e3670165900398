{
  "top": "fsi_top",
  "files": [
    "build/eco12/src/rtl/common/clock_gate.sv",
    "build/eco12/src/rtl/common/clock_mux.sv",
    "build/eco12/src/rtl/common/reset_sync.sv",
    "build/eco12/src/rtl/common/sram_256x32.sv",
    "build/eco12/src/rtl/common/sram_64x64.sv",
    "build/eco12/src/rtl/common/sync_cell.sv",
    "build/eco12/src/rtl/part/adc_capture.sv",
    "build/eco12/src/rtl/part/adc_fifo.sv",
    "build/eco12/src/rtl/part/channel_serializer.sv",
    "build/eco12/src/rtl/part/cordic_vector.sv",
    "build/eco12/src/rtl/part/fit_accumulator.sv",
    "build/eco12/src/rtl/part/fsi_part.sv",
    "build/eco12/src/rtl/part/hilbert_fir.sv",
    "build/eco12/src/rtl/part/mult_35x35.sv",
    "build/eco12/src/rtl/part/part_control.sv",
    "build/eco12/src/rtl/part/sweep_buffer.sv",
    "build/eco12/src/rtl/part/unwrap_decimate.sv",
    "build/eco12/src/rtl/top/calibrator.sv",
    "build/eco12/src/rtl/top/clock_hub.sv",
    "build/eco12/src/rtl/top/fit_sum_stage.sv",
    "build/eco12/src/rtl/top/fsi_top.sv",
    "build/eco12/src/rtl/top/line_finder.sv",
    "build/eco12/src/rtl/top/ls_solver.sv",
    "build/eco12/src/rtl/top/pad_in.sv",
    "build/eco12/src/rtl/top/pad_out.sv",
    "build/eco12/src/rtl/top/pad_ring.sv",
    "build/eco12/src/rtl/top/ref_broadcast.sv",
    "build/eco12/src/rtl/top/ref_capture.sv",
    "build/eco12/src/rtl/top/reg_bank.sv",
    "build/eco12/src/rtl/top/result_writer.sv",
    "build/eco12/src/rtl/top/ring_if.sv",
    "build/eco12/src/rtl/top/seq_divider.sv",
    "build/eco12/src/rtl/top/seq_multiplier.sv",
    "build/eco12/src/rtl/top/sweep_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "adc_clk0",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "adc_clk1",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "adc_clk2",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "adc_clk3",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fsi_tb",
    "files": [
      "tb/fsi_tb_pkg.sv",
      "tb/adc_source.sv",
      "tb/ring_host.sv",
      "tb/release12/fsi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/release12/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=restart",
      "+test=idle",
      "+test=lines",
      "+test=fringe",
      "+test=ring",
      "+test=resets",
      "+test=trigger",
      "+test=margins",
      "+test=testmode",
      "+test=clears",
      "+test=clear_edges"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fsi_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "fsi_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fsi_top/config.mk",
    "sdc": [
      "constraints/fsi_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
