{
  "top": "clover_pva",
  "files": [
    "rtl/pva_pkg.sv",
    "rtl/clover_pva.sv",
    "rtl/pva_ahb_regs.sv",
    "rtl/pva_bist.sv",
    "rtl/pva_clock_gate.sv",
    "rtl/pva_cost_array.sv",
    "rtl/pva_cost_lane.sv",
    "rtl/pva_fetch.sv",
    "rtl/pva_input.sv",
    "rtl/pva_linebuf.sv",
    "rtl/pva_output.sv",
    "rtl/pva_record_file.sv",
    "rtl/pva_reset_sync.sv",
    "rtl/pva_selector.sv",
    "rtl/pva_sequencer.sv",
    "rtl/pva_smooth_pass.sv",
    "rtl/pva_smoother.sv",
    "rtl/pva_sram.sv",
    "rtl/pva_sync.sv",
    "rtl/pva_tie.sv",
    "rtl/pva_vector_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "hclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "clover_pva_tb",
    "files": [
      "tb/clover_pva_fault_pkg.sv",
      "tb/clover_pva_port_checks.sv",
      "tb/clover_pva_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=8",
      "+test=idle +period_ns=8",
      "+test=quarter +period_ns=8",
      "+test=pass_through +period_ns=8",
      "+test=min_period +period_ns=8",
      "+test=core_reset +period_ns=8",
      "+test=errors +period_ns=8",
      "+test=bist +period_ns=8",
      "+test=edges +period_ns=8",
      "+test=isolated +period_ns=8",
      "+test=short_frames +period_ns=8",
      "+test=random_mix +period_ns=8"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pva_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
