{
  "top": "rtu",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/bank.sv",
    "rtl/round_robin_pick.sv",
    "rtl/slab_offset.sv",
    "rtl/slab_plane.sv",
    "rtl/slab_product.sv",
    "rtl/slab_test.sv",
    "rtl/lane.sv",
    "rtl/scheduler.sv",
    "rtl/node_fetch.sv",
    "rtl/leaf_port.sv",
    "rtl/ray_port.sv",
    "rtl/result_port.sv",
    "rtl/ahb_regs.sv",
    "rtl/tap.sv",
    "rtl/bist.sv",
    "rtl/rtu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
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
    "top": "rtu_tb",
    "files": [
      "tb/triangle_model.sv",
      "tb/l1_model.sv",
      "tb/ray_source.sv",
      "tb/result_sink.sv",
      "tb/ahb_master.sv",
      "tb/tap_driver.sv",
      "tb/rtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=starve",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=tap_reset",
      "+test=ahb",
      "+test=bist",
      "+test=bist_busy",
      "+test=bist_fault +ram_fault=g_lane[3].u_lane.u_ray_bank.u_ram +fail_bit=11",
      "+test=bist_fault +ram_fault=u_ram +fail_mask=fff"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rtu_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rtu_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_visits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "RTU_LANES=4"
  ]
}