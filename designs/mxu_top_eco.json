{
  "top": "mxu_top",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/mxu_pe.sv",
    "build/eco/src/rtl/sram_64x64_1r1w.sv",
    "build/eco/src/rtl/mxu_slice_swap.sv",
    "build/eco/src/rtl/mxu_slice.sv",
    "build/eco/src/rtl/mxu_ring_settle.sv",
    "build/eco/src/rtl/mxu_ring_node.sv",
    "build/eco/src/rtl/mxu_ring_config_send.sv",
    "build/eco/src/rtl/mxu_ring_config_receive.sv",
    "build/eco/src/rtl/mxu_ring_status_send.sv",
    "build/eco/src/rtl/mxu_ring_status_receive.sv",
    "build/eco/src/rtl/mxu_ring_counters.sv",
    "build/eco/src/rtl/mxu_ring.sv",
    "build/eco/src/rtl/mxu_cmd_port.sv",
    "build/eco/src/rtl/mxu_landing.sv",
    "build/eco/src/rtl/mxu_slots.sv",
    "build/eco/src/rtl/mxu_sched.sv",
    "build/eco/src/rtl/mxu_spine.sv",
    "build/eco/src/rtl/mxu_drain.sv",
    "build/eco/src/rtl/mxu_top.sv"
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
      "build/eco/src/model/mxu_model.sv",
      "build/eco/src/tb/tb_mxu.sv"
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
  "model": "build/eco/src/model/mxu_model.sv",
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
