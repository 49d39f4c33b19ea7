{
  "top": "rtu_top",
  "files": [
    "rtl/rtu_clock_gate.v",
    "rtl/rtu_closest_hit.v",
    "rtl/rtu_csr.v",
    "rtl/rtu_dispatch.v",
    "rtl/rtu_dispatch_stage.v",
    "rtl/rtu_fetch.v",
    "rtl/rtu_fetch_arbiter.v",
    "rtl/rtu_fetch_merge.v",
    "rtl/rtu_fp_add.v",
    "rtl/rtu_fp_carry_out.v",
    "rtl/rtu_fp_carry_tree.v",
    "rtl/rtu_fp_compare.v",
    "rtl/rtu_fp_cross.v",
    "rtl/rtu_fp_leading_zeros.v",
    "rtl/rtu_fp_mul.v",
    "rtl/rtu_hit_collector.v",
    "rtl/rtu_hit_merge.v",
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
    "rtl/rtu_pass_through.v",
    "rtl/rtu_ray_slot.v",
    "rtl/rtu_rcp.v",
    "rtl/rtu_request_queue.v",
    "rtl/rtu_reset_pipe.v",
    "rtl/rtu_return_dist.v",
    "rtl/rtu_return_stage.v",
    "rtl/rtu_select.v",
    "rtl/rtu_setup.v",
    "rtl/rtu_sync_bit.v",
    "rtl/rtu_sync_reset.v",
    "rtl/rtu_tile.v",
    "rtl/rtu_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "csr_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rtu_top_tb",
    "files": [
      "tb/rtu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed +seed=1",
      "+test=stress +seed=2",
      "+test=root_switch +seed=3",
      "+test=registers +seed=4",
      "+test=reset_core +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_csr +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_both +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_sweep +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=directed +seed=9 +tight",
      "+test=stress +seed=10 +tight",
      "+test=share +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rtu.py",
  "macros": [
    "rtu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rtu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": true
    }
  ]
}
