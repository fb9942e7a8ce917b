{
  "top": "mxu_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/mxu_pe.sv",
    "rtl/sram_64x64_1r1w.sv",
    "rtl/mxu_slice_swap.sv",
    "rtl/mxu_slice.sv",
    "rtl/mxu_ring_settle.sv",
    "rtl/mxu_ring_node.sv",
    "rtl/mxu_ring_config_send.sv",
    "rtl/mxu_ring_config_receive.sv",
    "rtl/mxu_ring_status_send.sv",
    "rtl/mxu_ring_status_receive.sv",
    "rtl/mxu_ring_counters.sv",
    "rtl/mxu_ring.sv",
    "rtl/mxu_cmd_port.sv",
    "rtl/mxu_landing.sv",
    "rtl/mxu_slots.sv",
    "rtl/mxu_sched.sv",
    "rtl/mxu_spine.sv",
    "rtl/mxu_drain.sv",
    "rtl/mxu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_mxu",
    "files": [
      "model/mxu_model.sv",
      "tb/tb_mxu.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=fast_l2",
      "+test=four_cores",
      "+test=swap_race",
      "+test=store_stream",
      "+test=slow_core",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=order",
      "+test=ring_node",
      "+test=stalls"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mxu_model.sv",
  "macros": [
    "mxu_slice",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/mxu_top.tcl",
    "sdc": [
      "constraints/mxu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
