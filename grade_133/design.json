{
  "top": "chert_ct",
  "files": [
    "build/grade_133/src/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "chert_ct_tb",
    "files": [
      "build/eco_edge_hold/src/tb/chert_ct_tb_pkg.sv",
      "build/eco_edge_hold/src/tb/chert_ct_tb.sv"
    ],
    "inc": [
      "build/eco_edge_hold/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=roles +seed=3",
      "+test=apply +seed=4",
      "+test=scores +seed=5",
      "+test=camera +seed=6",
      "+test=ring +seed=7",
      "+test=reset +seed=8",
      "+test=reset_read +seed=9",
      "+test=reset_apply +seed=10",
      "+test=cases_a +seed=11",
      "+test=cases_b +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco_edge_hold/src/model/chert_ct_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "grade_133/settings.tcl",
    "sdc": [
      "grade_133/sdc/chert_ct.sdc"
    ]
  },
  "goal": {
    "figure": "bench_loop_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
