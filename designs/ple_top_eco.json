{
  "top": "ple_top",
  "files": [
    "rtl/ple_pkg.sv",
    "rtl/ple_aligner.sv",
    "rtl/ple_aligner_skid.sv",
    "rtl/ple_clock_ctrl.sv",
    "rtl/ple_clock_gate.sv",
    "rtl/ple_crc64.sv",
    "rtl/ple_credit.sv",
    "rtl/ple_desc_buffer.sv",
    "rtl/ple_desc_queue.sv",
    "rtl/ple_desc_router.sv",
    "rtl/ple_drain.sv",
    "rtl/ple_gearbox.sv",
    "rtl/ple_ingress.sv",
    "rtl/ple_lane.sv",
    "rtl/ple_lane_gate.sv",
    "rtl/ple_layout.sv",
    "rtl/ple_layout_slot.sv",
    "rtl/ple_pipe_stage.sv",
    "rtl/ple_rate_ctrl.sv",
    "rtl/ple_reg_cfg.sv",
    "rtl/ple_reg_core.sv",
    "rtl/ple_reset_sync.sv",
    "rtl/ple_ring_bank.sv",
    "rtl/ple_ring_reset.sv",
    "rtl/ple_ring_wr.sv",
    "build/ple_top_eco/src/rtl/ple_route_skid.sv",
    "rtl/ple_sat_counter.sv",
    "build/ple_top_eco/src/rtl/ple_status.sv",
    "rtl/ple_sync.sv",
    "build/ple_top_eco/src/rtl/ple_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "ch_clk[0]",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "ch_clk[1]",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "ch_clk[2]",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "ch_clk[3]",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "ch_clk[4]",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "ch_clk[5]",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "ch_clk[6]",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "ch_clk[7]",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ch_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ple_tb",
    "files": [
      "build/ple_top_eco/src/tb/ple_tb.sv"
    ],
    "inc": [
      "build/ple_top_eco/src"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=straddle",
      "+test=ratechange",
      "+test=rst_core",
      "+test=rst_ch",
      "+test=rst_cfg",
      "+test=gating",
      "+test=regs",
      "+test=errors",
      "+test=backpressure",
      "+test=ratereset",
      "+test=stall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ple_model.py",
  "macros": [
    "fakeregfile_128x64",
    "ple_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ple_top/settings.tcl",
    "sdc": [
      "sdc/ple_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_utilization_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
