{
  "top": "morwell_det",
  "files": [
    "rtl/morwell_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/unit_clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_history.sv",
    "rtl/sram_replica.sv",
    "rtl/sram_context.sv",
    "rtl/sram_queue.sv",
    "rtl/mbist_march.sv",
    "rtl/corr_history.sv",
    "rtl/corr_pass_engine.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_metric.sv",
    "rtl/corr_cancel.sv",
    "rtl/corr_config.sv",
    "rtl/corr_bist.sv",
    "rtl/corr_partition.sv",
    "rtl/top_sample_input.sv",
    "rtl/top_scheduler.sv",
    "rtl/top_metric_sum.sv",
    "rtl/top_threshold.sv",
    "rtl/top_interp.sv",
    "rtl/top_context.sv",
    "rtl/top_report_queue.sv",
    "rtl/top_ahb_bridge.sv",
    "rtl/top_regfile.sv",
    "rtl/top_tap.sv",
    "rtl/top_bist_ctrl.sv",
    "rtl/top_clock_reset.sv",
    "rtl/morwell_det.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.9444,
      "target_ns": 6.9444
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "morwell_det_tb",
    "files": [
      "tb/sram_fault_pkg.sv",
      "tb/morwell_tb_pkg.sv",
      "tb/tb_sample_source.sv",
      "tb/tb_report_sink.sv",
      "tb/tb_ahb_master.sv",
      "tb/tb_tap_master.sv",
      "tb/morwell_det_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=detect",
      "+test=noisestep",
      "+test=fromreset",
      "+test=contexts",
      "+test=midwrite",
      "+test=registers",
      "+test=tap",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/morwell_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "corr_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/morwell_det.sdc"
    ]
  },
  "goal": {
    "figure": "bench_period_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
