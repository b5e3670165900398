{
  "top": "fsi_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_64x64.sv",
    "rtl/common/sync_cell.sv",
    "rtl/common/sync_cell_clear.sv",
    "rtl/part/adc_capture.sv",
    "rtl/part/adc_fifo.sv",
    "rtl/part/channel_serializer.sv",
    "rtl/part/cordic_vector.sv",
    "rtl/part/fit_accumulator.sv",
    "rtl/part/fsi_part.sv",
    "rtl/part/hilbert_fir.sv",
    "rtl/part/mult_35x35.sv",
    "rtl/part/part_control.sv",
    "rtl/part/sweep_buffer.sv",
    "rtl/part/unwrap_decimate.sv",
    "rtl/top/calibrator.sv",
    "rtl/top/clock_hub.sv",
    "rtl/top/fit_sum_stage.sv",
    "rtl/top/fsi_top.sv",
    "rtl/top/line_finder.sv",
    "rtl/top/ls_solver.sv",
    "rtl/top/pad_in.sv",
    "rtl/top/pad_out.sv",
    "rtl/top/pad_ring.sv",
    "rtl/top/ref_broadcast.sv",
    "rtl/top/ref_capture.sv",
    "rtl/top/reg_bank.sv",
    "rtl/top/result_writer.sv",
    "rtl/top/ring_if.sv",
    "rtl/top/seq_divider.sv",
    "rtl/top/seq_multiplier.sv",
    "rtl/top/sweep_ctrl.sv"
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
      "tb/fsi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
