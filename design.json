{
  "top": "niltava_me",
  "files": [
    "rtl/me_pkg.sv",
    "rtl/me_sync.sv",
    "rtl/me_reset_sync.sv",
    "rtl/me_clock_gate.sv",
    "rtl/me_skid.sv",
    "rtl/me_sram_256x64.sv",
    "rtl/me_sram_128x64.sv",
    "rtl/me_regs.sv",
    "rtl/me_cfg_core.sv",
    "rtl/me_cmd.sv",
    "rtl/me_src.sv",
    "rtl/me_fetch.sv",
    "rtl/me_sad_column.sv",
    "rtl/me_sad.sv",
    "rtl/me_interp.sv",
    "rtl/me_cost.sv",
    "rtl/me_seq.sv",
    "rtl/me_affine_mv.sv",
    "rtl/me_affine_accum.sv",
    "rtl/me_affine_div.sv",
    "rtl/me_affine_solve.sv",
    "rtl/me_affine.sv",
    "rtl/niltava_me.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "niltava_me_tb",
    "files": [
      "tb/me_tb_player.sv",
      "tb/niltava_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=raster",
      "+test=clamp",
      "+test=affine",
      "+test=affine +case=affine_fallback",
      "+test=order",
      "+test=config_frac",
      "+test=config_cap",
      "+test=random +seed=3",
      "+test=stall +seed=7",
      "+test=reset_core",
      "+test=reset_reg"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/niltava_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/niltava_me_func.sdc"
    ]
  },
  "goal": {
    "figure": "cu_cycle_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}