{
  "top": "rmf_top",
  "files": [
    "build/rmf_top_eco2/src/rtl/rmf_pkg.sv",
    "build/rmf_top_eco2/src/rtl/rmf_tables_pkg.sv",
    "build/rmf_top_eco2/src/rtl/rmf_clock_gate.sv",
    "build/rmf_top_eco2/src/rtl/rmf_sram_sp.sv",
    "build/rmf_top_eco2/src/rtl/rmf_cmul.sv",
    "build/rmf_top_eco2/src/rtl/rmf_fft_butterfly.sv",
    "build/rmf_top_eco2/src/rtl/rmf_fft_twiddle.sv",
    "build/rmf_top_eco2/src/rtl/rmf_fft64.sv",
    "build/rmf_top_eco2/src/rtl/rmf_phase.sv",
    "build/rmf_top_eco2/src/rtl/rmf_ping.sv",
    "build/rmf_top_eco2/src/rtl/rmf_sincos.sv",
    "build/rmf_top_eco2/src/rtl/rmf_part.sv",
    "build/rmf_top_eco2/src/rtl/rmf_sync.sv",
    "build/rmf_top_eco2/src/rtl/rmf_reset_sync.sv",
    "build/rmf_top_eco2/src/rtl/rmf_sram_dp.sv",
    "build/rmf_top_eco2/src/rtl/rmf_divider.sv",
    "build/rmf_top_eco2/src/rtl/rmf_multiplier.sv",
    "build/rmf_top_eco2/src/rtl/rmf_accum.sv",
    "build/rmf_top_eco2/src/rtl/rmf_coef.sv",
    "build/rmf_top_eco2/src/rtl/rmf_input.sv",
    "build/rmf_top_eco2/src/rtl/rmf_mag.sv",
    "build/rmf_top_eco2/src/rtl/rmf_output.sv",
    "build/rmf_top_eco2/src/rtl/rmf_regs.sv",
    "build/rmf_top_eco2/src/rtl/rmf_seq.sv",
    "build/rmf_top_eco2/src/rtl/rmf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "clk_reg",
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
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rmf_tb",
    "files": [
      "build/rmf_top_eco2/src/tb/rmf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=burst5",
      "+test=burst15",
      "+test=backpressure",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=config",
      "+test=errors",
      "+test=extremes",
      "+test=random",
      "+test=held_request",
      "+test=read_reset_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rmf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "rmf_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config/rmf_top_eco2.tcl",
    "sdc": [
      "constraints/rmf_top.func.sdc",
      "constraints/rmf_top.shift.sdc"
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
