{
  "top": "p2pc_slice",
  "files": [
    "rtl/p2pc_pkg.sv",
    "rtl/p2pc_slice.sv",
    "rtl/p2pc_ingress.sv",
    "rtl/p2pc_crossbar.sv",
    "rtl/p2pc_lane_arbiter.sv",
    "rtl/p2pc_priority_next.sv",
    "rtl/p2pc_credit_counter.sv",
    "rtl/p2pc_lookup.sv",
    "rtl/p2pc_bank.sv",
    "rtl/p2pc_miss_queue.sv",
    "rtl/p2pc_page_increment.sv",
    "rtl/p2pc_output_queue.sv",
    "rtl/p2pc_tag_table.sv",
    "rtl/p2pc_clock_gate.sv",
    "rtl/p2pc_reset_sync.sv",
    "rtl/p2pc_sram_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "p2pc_tb",
    "files": [
      "rtl/cyllene_p2pc.sv",
      "rtl/p2pc_fence_control.sv", "rtl/p2pc_inv_port.sv",
      "rtl/p2pc_load_register.sv",
      "rtl/p2pc_reg_block.sv",
      "rtl/p2pc_sticky_next.sv",
      "rtl/p2pc_reg_port.sv",
      "rtl/p2pc_sram_2048x39.sv",
      "rtl/p2pc_sram_256x256.sv",
      "rtl/p2pc_stats.sv",
      "rtl/p2pc_sync.sv",
      "rtl/p2pc_transport.sv",
      "rtl/p2pc_walk_queue.sv",
      "rtl/p2pc_walker.sv",
      "tb/p2pc_ref_model.sv",
      "tb/p2pc_stimulus.sv",
      "tb/p2pc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=hit_basic,fence_fill_race,cov_fill_entries",
      "+test=miss_fill,cov_fill_wait,cov_fill_idle",
      "+test=order,a1_incast,fence_backpressure",
      "+test=fence_drain,core_reset,cov_reservations",
      "+test=wrap,reg_reset,cov_fill_cancel,reset_ports",
      "+test=backpressure,cov_victims,cov_resets,cov_first_place",
      "+test=queue_full,cov_fence_cancel,cov_fence_groups,cov_stale_entries",
      "+test=registers,reg_reset_command",
      "+test=cov_registers,cov_fence_edges,cov_scan_load",
      "+test=a1_sticky,cov_backpressure,cov_lane_reset",
      "+test=cov_short_request +core_ns=2.0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/p2pc_ref_model.sv",
  "macros": [
    {
      "name": "fakeram7_64x256",
      "model": "models/fakeram7_64x256.sv"
    }
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_slice_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
