{
  "top": "fsi_part",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x32.sv",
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
    "rtl/part/unwrap_decimate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "adc_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fsi_part_tb",
    "files": [
      "tb/part/fsi_part_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=sweep",
      "+test=testreset",
      "+test=testmode",
      "+test=registers",
      "+test=adcstop,adcsleep,adcshort,stalearm",
      "+test=overflow",
      "+test=abort,gateshort,replacehalf",
      "+test=fit",
      "+test=resets",
      "+test=clear"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fsi_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fsi_part/config.mk",
    "sdc": [
      "constraints/fsi_part.func.sdc"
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
