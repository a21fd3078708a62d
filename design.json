{
  "top": "kinsale_chip",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/adc_capture.sv",
    "rtl/bist_collar.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/bank_array.sv",
    "rtl/canceller.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/clk_rst.sv",
    "rtl/config_fifo.sv",
    "rtl/config_regs.sv",
    "rtl/detector_history.sv",
    "rtl/detector_matched_filter.sv",
    "rtl/detector_power.sv",
    "rtl/detector_quantizer.sv",
    "rtl/detector.sv",
    "rtl/host_link.sv",
    "rtl/lane.sv",
    "rtl/mbist.sv",
    "rtl/sram_256x32_2p.sv",
    "rtl/msg_fifo.sv",
    "rtl/scan_mux.sv",
    "rtl/sequencer.sv",
    "rtl/sorter_echo.sv",
    "rtl/sorter_rank.sv",
    "rtl/sorter_slot.sv",
    "rtl/sorter.sv",
    "rtl/kinsale_core.sv",
    "rtl/kinsale_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "adc_clk",
      "period_ns": 130.2,
      "target_ns": 130.2
    },
    {
      "port": "host_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kinsale_tb",
    "files": [
      "tb/adc_source.sv",
      "tb/host_agent.sv",
      "tb/kinsale_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=registers",
      "+test=core_reset_cancel",
      "+test=adc_reset",
      "+test=host_reset_sweep",
      "+test=all_resets +seed=3",
      "+test=fifo_full",
      "+test=worst",
      "+test=bist",
      "+test=review"
    ],
    "seconds": 18
  },
  "spec": "doc/spec.rst",
  "model": "model/kinsale_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packets_per_step",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
