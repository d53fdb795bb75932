{
  "top": "mazaruni_rte",
  "files": [
    "rtl/rte_pkg.sv",
    "rtl/rte_clock_gate.sv",
    "rtl/rte_reset_sync.sv",
    "rtl/rte_sync2.sv",
    "rtl/rte_sram_track.sv",
    "rtl/rte_sram_2p.sv",
    "rtl/rte_bank_queue.sv",
    "rtl/rte_bank.sv",
    "rtl/rte_acq_slots.sv",
    "rtl/rte_filter.sv",
    "rtl/rte_result_port.sv",
    "rtl/rte_quadrant.sv",
    "rtl/rte_lane_port.sv",
    "rtl/rte_lane_fifo.sv",
    "rtl/rte_lane_queue.sv",
    "rtl/rte_lane_window.sv",
    "rtl/rte_allocator.sv",
    "rtl/rte_crossbar.sv",
    "rtl/rte_barrier.sv",
    "rtl/rte_merge.sv",
    "rtl/rte_out_fifo.sv",
    "rtl/rte_axi_regs.sv",
    "rtl/rte_cfg_sets.sv",
    "rtl/rte_status_counts.sv",
    "rtl/rte_clk_div.sv",
    "rtl/rte_stop_ctl.sv",
    "rtl/rte_quad_stage.sv",
    "rtl/mazaruni_rte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_tdc",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_out",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_quad_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tdc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_out_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rte_tb",
    "files": [
      "tb/rte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lane_overload",
      "+test=acquire",
      "+test=backpressure",
      "+test=registers",
      "+test=resets",
      "+test=resets_rst_n",
      "+test=lane_errors",
      "+test=stops",
      "+test=scan",
      "+test=lane_bound"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rte_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "rte_quadrant"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mazaruni_rte/config.mk",
    "sdc": [
      "constraints/mazaruni_rte.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
