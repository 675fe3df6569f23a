{
  "top": "sic",
  "files": [
    "rtl/sic_pkg.sv",
    "rtl/sic_clock_gate.sv",
    "rtl/sic_sync.sv",
    "rtl/sic_reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sic_sine_table.sv",
    "rtl/sic_delay_line.sv",
    "rtl/sic_farrow.sv",
    "rtl/sic_nco.sv",
    "rtl/sic_rotator.sv",
    "rtl/sic_fir_tap.sv",
    "rtl/sic_fir.sv",
    "rtl/sic_error.sv",
    "rtl/sic_dll.sv",
    "rtl/sic_fll.sv",
    "rtl/sic_regs.sv",
    "rtl/sic_cfg_sync.sv",
    "rtl/sic_pass.sv",
    "rtl/sic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_cfg",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sic_tb",
    "files": [
      "tb/sic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=single_echo",
      "+test=recentre",
      "+test=gaps",
      "+test=clamp",
      "+test=reset_smp",
      "+test=reset_cfg",
      "+test=registers",
      "+test=stalls",
      "+test=fade",
      "+test=restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sic_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
