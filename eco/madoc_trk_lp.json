{
  "top": "madoc_trk",
  "files": [
    "build/lp/tree/rtl/trk_pkg.sv",
    "build/lp/tree/rtl/trk_sram_sp_256x64.sv",
    "build/lp/tree/rtl/trk_sram_tp_256x32.sv",
    "build/lp/tree/rtl/trk_clock_gate.sv",
    "build/lp/tree/rtl/trk_clock_mux.sv",
    "build/lp/tree/rtl/trk_clock_div.sv",
    "build/lp/tree/rtl/trk_sync.sv",
    "build/lp/tree/rtl/trk_reset_sync.sv",
    "build/lp/tree/rtl/trk_engine.sv",
    "build/lp/tree/rtl/trk_code_store.sv",
    "build/lp/tree/rtl/trk_dump_store.sv",
    "build/lp/tree/rtl/trk_group.sv",
    "build/lp/tree/rtl/trk_sample_fifo.sv",
    "build/lp/tree/rtl/trk_spine.sv",
    "build/lp/tree/rtl/trk_multiplier.sv",
    "build/lp/tree/rtl/trk_cordic.sv",
    "build/lp/tree/rtl/trk_divider.sv",
    "build/lp/tree/rtl/trk_phase_advance.sv",
    "build/lp/tree/rtl/trk_event_queue.sv",
    "build/lp/tree/rtl/trk_loop_engine.sv",
    "build/lp/tree/rtl/trk_host.sv",
    "build/lp/tree/rtl/trk_acq_link.sv",
    "build/lp/tree/rtl/madoc_trk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "samp_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk",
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
      "port": "samp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "madoc_trk_tb",
    "files": [
      "build/lp/tree/tb/madoc_trk_tb.sv"
    ],
    "inc": [
      "build/lp/tree/tb"
    ],
    "data": [
      "build/lp/tree/tests/cases"
    ],
    "seconds": 50,
    "plusargs": {
      "workload": "+test=workload +case=build/lp/tree/tests/cases/workload",
      "saturation": "+test=saturation +case=build/lp/tree/tests/cases/saturation",
      "resets": "+test=resets +case=build/lp/tree/tests/cases/host",
      "host": "+test=host +case=build/lp/tree/tests/cases/host",
      "handoff": "+test=handoff +case=build/lp/tree/tests/cases/handoff",
      "cancel": "+test=cancel +case=build/lp/tree/tests/cases/cancel",
      "strong_stop": "+test=strong_stop +case=build/lp/tree/tests/cases/strong_stop",
      "writes": "+test=writes",
      "stop_crowding": "+test=stop_crowding",
      "strong_stopped": "+test=strong_stopped +case=build/lp/tree/tests/cases/strong_stopped",
      "late_flags": "+test=late_flags +case=build/lp/tree/tests/cases/late_flags",
      "release_1_5": "+test=release_1_5 +case=build/lp/tree/tests/cases/strong_rewrite"
    }
  },
  "spec": "doc/interface.rst",
  "model": "build/lp/tree/model/trk_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "trk_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/madoc_trk.tcl",
    "sdc": [
      "constraints/madoc_trk.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_engine_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
