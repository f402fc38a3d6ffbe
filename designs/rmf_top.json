{
  "top": "rmf_top",
  "files": [
    "rtl/rmf_pkg.sv",
    "rtl/rmf_tables_pkg.sv",
    "rtl/rmf_clock_gate.sv",
    "rtl/rmf_sram_sp.sv",
    "rtl/rmf_cmul.sv",
    "rtl/rmf_fft_butterfly.sv",
    "rtl/rmf_fft_twiddle.sv",
    "rtl/rmf_fft64.sv",
    "rtl/rmf_phase.sv",
    "rtl/rmf_ping.sv",
    "rtl/rmf_sincos.sv",
    "rtl/rmf_part.sv",
    "rtl/rmf_sync.sv",
    "rtl/rmf_reset_sync.sv",
    "rtl/rmf_sram_dp.sv",
    "rtl/rmf_divider.sv",
    "rtl/rmf_multiplier.sv",
    "rtl/rmf_accum.sv",
    "rtl/rmf_coef.sv",
    "rtl/rmf_input.sv",
    "rtl/rmf_mag.sv",
    "rtl/rmf_output.sv",
    "rtl/rmf_regs.sv",
    "rtl/rmf_seq.sv",
    "rtl/rmf_top.sv"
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
      "tb/rmf_tb.sv"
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
    "config": "flow/config/rmf_top.tcl",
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
