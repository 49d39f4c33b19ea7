{
  "top": "rtu_tile",
  "files": [
    "rtl/rtu_clock_gate.v",
    "rtl/rtu_closest_hit.v",
    "rtl/rtu_fetch.v",
    "rtl/rtu_fp_add.v",
    "rtl/rtu_fp_carry_out.v",
    "rtl/rtu_fp_carry_tree.v",
    "rtl/rtu_fp_compare.v",
    "rtl/rtu_fp_cross.v",
    "rtl/rtu_fp_leading_zeros.v",
    "rtl/rtu_fp_mul.v",
    "rtl/rtu_hit_output.v",
    "rtl/rtu_leaf_buffer.v",
    "rtl/rtu_leaf_offset.v",
    "rtl/rtu_leaf_path.v",
    "rtl/rtu_leaf_tie.v",
    "rtl/rtu_node_base.v",
    "rtl/rtu_node_buffer.v",
    "rtl/rtu_node_decide.v",
    "rtl/rtu_node_slab.v",
    "rtl/rtu_node_sort.v",
    "rtl/rtu_node_tester.v",
    "rtl/rtu_ray_slot.v",
    "rtl/rtu_rcp.v",
    "rtl/rtu_select.v",
    "rtl/rtu_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rtu_tile_tb",
    "files": [
      "tb/rtu_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=r1 +seed=1",
      "+test=r2 +seed=2",
      "+test=r4 +seed=3",
      "+test=r5 +seed=4",
      "+test=backpressure +seed=5",
      "+test=random +seed=6",
      "+test=workload",
      "+test=latency +park_rotate +seed=2",
      "+test=random +seed=7 +tight +park_rotate",
      "+test=backpressure +seed=8 +tight +park_rotate",
      "+test=reset +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rtu.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rtu_tile.func.sdc"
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
