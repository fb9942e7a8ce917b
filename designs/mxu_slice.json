{
  "top": "mxu_slice",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/mxu_pe.sv",
    "rtl/sram_64x64_1r1w.sv",
    "rtl/mxu_slice_swap.sv",
    "rtl/mxu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_mxu",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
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
      "rtl/mxu_top.sv",
      "model/mxu_model.sv",
      "tb/tb_mxu.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_slice0",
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
      "+test=order"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/mxu_slice.tcl",
    "sdc": [
      "constraints/mxu_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
