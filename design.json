{
  "top": "demod",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/acc_regfile.sv",
    "rtl/tone_lane.sv",
    "rtl/bank_ctrl.sv",
    "rtl/sample_in.sv",
    "rtl/sample_buffer.sv",
    "rtl/engine_ctrl.sv",
    "rtl/window_close.sv",
    "rtl/result_out.sv",
    "rtl/hop_monitor.sv",
    "rtl/csr.sv",
    "rtl/apb_slave.sv",
    "rtl/apb_cdc.sv",
    "rtl/demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.944,
      "target_ns": 6.944
    },
    {
      "port": "pclk",
      "period_ns": 20.833,
      "target_ns": 20.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "demod_tb",
    "files": [
      "tb/port_rules.sv",
      "tb/demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=long +case=long",
      "+test=saturate +case=saturate",
      "+test=hop +case=hop",
      "+test=twice +case=twice",
      "+test=idle_start +case=idle_start",
      "+test=overflow +case=hop",
      "+test=reset_clk +case=short",
      "+test=reset_pclk +case=short",
      "+test=apb_rules +case=short",
      "+test=hop_edge +case=hop_edge",
      "+test=worst_schedule +case=worst_schedule+swap_order"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/demod_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/demod_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vector_cycles",
    "claimed": 109
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
