{
  "top": "launeddas_wbd",
  "files": [
    "rtl/launeddas_wbd_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/ram_256x48.sv",
    "rtl/ram_512x64.sv",
    "rtl/projection_lane.sv",
    "rtl/projection.sv",
    "rtl/slice_input.sv",
    "rtl/mode_filter.sv",
    "rtl/resynthesis_lane.sv",
    "rtl/resynthesis.sv",
    "rtl/kick_output.sv",
    "rtl/table_writer.sv",
    "rtl/ring_node.sv",
    "rtl/config_sync.sv",
    "rtl/launeddas_wbd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "launeddas_wbd_tb",
    "files": [
      "tb/launeddas_wbd_tb_pkg.sv",
      "tb/launeddas_wbd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +period_ns=7.5",
      "+test=boundary +period_ns=7.5",
      "+test=credit +period_ns=7.5",
      "+test=framing +period_ns=7.5",
      "+test=resets_core +seed=1 +period_ns=7.5",
      "+test=resets_ring +seed=2 +period_ns=7.5",
      "+test=resets_both +seed=3 +period_ns=7.5",
      "+test=sweep_commit +seed=4 +period_ns=7.5",
      "+test=sweep_table +seed=5 +period_ns=7.5",
      "+test=dropped_commits +seed=8 +period_ns=7.5",
      "+test=tables +seed=6 +period_ns=7.5",
      "+test=ring +seed=7 +period_ns=7.5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/launeddas_wbd_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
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
