{
  "top": "rpr_fsu",
  "files": [
    "build/eco_source_mend150/rtl/rpr_fsu_pkg.sv",
    "build/eco_source_mend150/rtl/clock_gate.sv",
    "build/eco_source_mend150/rtl/clock_mux.sv",
    "build/eco_source_mend150/rtl/reset_sync.sv",
    "build/eco_source_mend150/rtl/hold_gate.sv",
    "build/eco_source_mend150/rtl/clock_reset.sv",
    "build/eco_source_mend150/rtl/sram_sp_256x64.sv",
    "build/eco_source_mend150/rtl/sram_sp_256x32.sv",
    "build/eco_source_mend150/rtl/sram_tp_256x32.sv",
    "build/eco_source_mend150/rtl/counters.sv",
    "build/eco_source_mend150/rtl/ringlet_receive.sv",
    "build/eco_source_mend150/rtl/ringlet_lookup.sv",
    "build/eco_source_mend150/rtl/group_filter.sv",
    "build/eco_source_mend150/rtl/copy_writer.sv",
    "build/eco_source_mend150/rtl/add_buffer.sv",
    "build/eco_source_mend150/rtl/add_dispatch.sv",
    "build/eco_source_mend150/rtl/copy_merge.sv",
    "build/eco_source_mend150/rtl/pass_through.sv",
    "build/eco_source_mend150/rtl/cfg_handler.sv",
    "build/eco_source_mend150/rtl/rpr_fsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ringlet_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rpr_fsu_tb",
    "files": [
      "build/eco_source_mend150/tb/rpr_fsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=decisions",
      "+test=short_frames",
      "+test=window",
      "+test=add_paths",
      "+test=copy_order",
      "+test=config_meet",
      "+test=config_wait",
      "+test=reset_each",
      "+test=reset_min",
      "+test=reset_cfg",
      "+test=cut_frames"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco_source_mend150/model/rpr_fsu_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/rpr_fsu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decision_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
