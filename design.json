{
  "top": "updraft_ring",
  "files": [
    "rtl/common/ring_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/ring_stop/stop_ingress.sv",
    "rtl/ring_stop/stop_inject.sv",
    "rtl/ring_stop/inject_queue.sv",
    "rtl/ring_stop/ring_lane.sv",
    "rtl/ring_stop/eject_arbiter.sv",
    "rtl/ring_stop/stop_egress.sv",
    "rtl/ring_stop/ring_stop.sv",
    "rtl/updraft_ring/sram_2p_64x64.sv",
    "rtl/updraft_ring/eject_buffer.sv",
    "rtl/updraft_ring/lowest_slot.sv",
    "rtl/updraft_ring/slot_manager.sv",
    "rtl/updraft_ring/reorder_table.sv",
    "rtl/updraft_ring/axi_lite_slave.sv",
    "rtl/updraft_ring/register_file.sv",
    "rtl/updraft_ring/clock_divider.sv",
    "rtl/updraft_ring/power_sideband.sv",
    "rtl/updraft_ring/updraft_ring.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rclk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_ring_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_agent_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_power_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "updraft_ring_tb",
    "files": [
      "tb/ring_bench_pkg.sv",
      "tb/ring_reference.sv",
      "tb/ring_model_stops.sv",
      "tb/inject_depth_bench.sv",
      "tb/updraft_ring_tb.sv"
    ],
    "inc": [],
    "defines": [
      "INJECT_DEPTH_STOPS"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=phase +seed=2",
      "+test=starve +seed=3",
      "+test=reset_each +seed=4",
      "+test=reset_min +seed=5",
      "+test=enable +seed=6",
      "+test=clamp +seed=7",
      "+test=buffer +seed=8",
      "+test=registers +seed=9",
      "+test=power +seed=10",
      "+test=clock +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ring_reference.sv",
  "macros": [
    "fakeregfile_64x64",
    "ring_stop"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/updraft_ring/config.mk",
    "sdc": [
      "constraints/updraft_ring/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sink_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
