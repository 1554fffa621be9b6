{
  "top": "gnss_engine",
  "files": [
    "rtl/gnss_pkg.sv",
    "rtl/gnss_sync.sv",
    "rtl/gnss_reset_sync.sv",
    "rtl/gnss_clock_gate.sv",
    "rtl/gnss_sram_512x64.sv",
    "rtl/gnss_sram_512x32.sv",
    "rtl/gnss_sram_64x64.sv",
    "rtl/gnss_axi_slave.sv",
    "rtl/gnss_metal_revision.sv",
    "rtl/gnss_regs.sv",
    "rtl/gnss_sample_fifo.sv",
    "rtl/gnss_capture.sv",
    "rtl/gnss_code_generator.sv",
    "rtl/gnss_wipeoff.sv",
    "rtl/gnss_fft_twiddle.sv",
    "rtl/gnss_fft_butterfly.sv",
    "rtl/gnss_fft.sv",
    "rtl/gnss_detector.sv",
    "rtl/gnss_solver_multiplier.sv",
    "rtl/gnss_solver.sv",
    "rtl/gnss_sequencer.sv",
    "rtl/gnss_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.6956,
      "target_ns": 8.6956
    },
    {
      "port": "axi_clk",
      "period_ns": 17.3912,
      "target_ns": 17.3912
    },
    {
      "port": "fe_clk",
      "period_ns": 61.035,
      "target_ns": 61.035
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gnss_engine_tb",
    "files": [
      "tb/gnss_engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +metal_revision=4",
      "+test=fullscale8 +metal_revision=4",
      "+test=product +metal_revision=4",
      "+test=solver_only +metal_revision=4",
      "+test=reset_core +metal_revision=4",
      "+test=reset_axi +metal_revision=4",
      "+test=reset_fe +metal_revision=4",
      "+test=reset_link +metal_revision=4",
      "+test=registers_race +metal_revision=4",
      "+test=registers_race +seed=2 +metal_revision=4",
      "+test=prn_sweep +metal_revision=4",
      "+test=window_during_solve +metal_revision=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gnss_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/gnss_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bin_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
