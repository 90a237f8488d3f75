{
  "top": "ple_lane",
  "files": [
    "rtl/ple_pkg.sv",
    "rtl/ple_aligner.sv",
    "rtl/ple_aligner_skid.sv",
    "rtl/ple_clock_gate.sv",
    "rtl/ple_crc64.sv",
    "rtl/ple_desc_queue.sv",
    "rtl/ple_drain.sv",
    "rtl/ple_lane.sv",
    "rtl/ple_layout.sv",
    "rtl/ple_layout_slot.sv",
    "rtl/ple_ring_reset.sv",
    "rtl/ple_ring_wr.sv",
    "rtl/ple_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "ch_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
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
    }
  ],
  "bench": {
    "top": "ple_tb",
    "files": [
      "rtl/ple_clock_ctrl.sv",
      "rtl/ple_credit.sv",
      "rtl/ple_desc_buffer.sv",
      "rtl/ple_desc_router.sv",
      "rtl/ple_gearbox.sv",
      "rtl/ple_ingress.sv",
      "rtl/ple_lane_gate.sv",
      "rtl/ple_pipe_stage.sv",
      "rtl/ple_rate_ctrl.sv",
      "rtl/ple_reg_cfg.sv",
      "rtl/ple_reg_core.sv",
      "rtl/ple_reset_sync.sv",
      "rtl/ple_ring_bank.sv",
      "rtl/ple_route_skid.sv",
      "rtl/ple_sat_counter.sv",
      "rtl/ple_status.sv",
      "rtl/ple_top.sv",
      "tb/ple_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ple_lane/settings.tcl",
    "sdc": [
      "sdc/ple_lane_func.sdc"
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