{
  "top": "rtu",
  "files": [
    "build/rtu4/eco/src/rtl/sync_2ff.sv",
    "build/rtu4/eco/src/rtl/reset_sync.sv",
    "build/rtu4/eco/src/rtl/clock_gate.sv",
    "build/rtu4/eco/src/rtl/bank.sv",
    "build/rtu4/eco/src/rtl/round_robin_pick.sv",
    "build/rtu4/eco/src/rtl/slab_offset.sv",
    "build/rtu4/eco/src/rtl/slab_plane.sv",
    "build/rtu4/eco/src/rtl/slab_product.sv",
    "build/rtu4/eco/src/rtl/slab_test.sv",
    "build/rtu4/eco/src/rtl/lane.sv",
    "build/rtu4/eco/src/rtl/scheduler.sv",
    "build/rtu4/eco/src/rtl/node_fetch.sv",
    "build/rtu4/eco/src/rtl/leaf_port.sv",
    "build/rtu4/eco/src/rtl/ray_port.sv",
    "build/rtu4/eco/src/rtl/result_port.sv",
    "build/rtu4/eco/src/rtl/ahb_regs.sv",
    "build/rtu4/eco/src/rtl/tap.sv",
    "build/rtu4/eco/src/rtl/bist.sv",
    "build/rtu4/eco/src/rtl/rtu.sv"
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
      "build/rtu4/eco/src/tb/triangle_model.sv",
      "build/rtu4/eco/src/tb/l1_model.sv",
      "build/rtu4/eco/src/tb/ray_source.sv",
      "build/rtu4/eco/src/tb/result_sink.sv",
      "build/rtu4/eco/src/tb/ahb_master.sv",
      "build/rtu4/eco/src/tb/tap_driver.sv",
      "build/rtu4/eco/src/tb/rtu_tb.sv"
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
  "model": "build/rtu4/eco/src/model/rtu_model.py",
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
