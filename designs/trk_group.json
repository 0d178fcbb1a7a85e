{
  "top": "trk_group",
  "files": [
    "rtl/trk_pkg.sv",
    "rtl/trk_sram_sp_256x64.sv",
    "rtl/trk_sram_tp_256x32.sv",
    "rtl/trk_clock_gate.sv",
    "rtl/trk_sync.sv",
    "rtl/trk_reset_sync.sv",
    "rtl/trk_engine.sv",
    "rtl/trk_code_store.sv",
    "rtl/trk_dump_store.sv",
    "rtl/trk_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "madoc_trk_tb",
    "files": [
      "rtl/trk_clock_mux.sv",
      "rtl/trk_clock_div.sv",
      "rtl/trk_sample_fifo.sv",
      "rtl/trk_spine.sv",
      "rtl/trk_multiplier.sv",
      "rtl/trk_cordic.sv",
      "rtl/trk_divider.sv",
      "rtl/trk_phase_advance.sv",
      "rtl/trk_event_queue.sv",
      "rtl/trk_loop_engine.sv",
      "rtl/trk_host.sv",
      "rtl/trk_acq_link.sv",
      "rtl/madoc_trk.sv",
      "tb/madoc_trk_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": {
      "workload": "+test=workload +case=tests/cases/workload",
      "saturation": "+test=saturation +case=tests/cases/saturation",
      "resets": "+test=resets +case=tests/cases/host",
      "host": "+test=host +case=tests/cases/host",
      "handoff": "+test=handoff +case=tests/cases/handoff",
      "cancel": "+test=cancel +case=tests/cases/cancel",
      "strong_stop": "+test=strong_stop +case=tests/cases/strong_stop",
      "writes": "+test=writes",
      "stop_crowding": "+test=stop_crowding"
    },
    "instance": "dut.u_group0"
  },
  "spec": "doc/interface.rst",
  "model": "model/trk_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/trk_group.tcl",
    "sdc": [
      "constraints/trk_group.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}