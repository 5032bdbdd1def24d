{
  "top": "ibw_bank",
  "files": [
    "rtl/ibw_pkg.sv",
    "rtl/ibw_secded_pkg.sv",
    "rtl/ibw_secded_enc.sv",
    "rtl/ibw_secded_syndrome.sv",
    "rtl/ibw_secded_fix.sv",
    "rtl/ibw_secded_dec.sv",
    "rtl/ibw_clock_gate.sv",
    "rtl/ibw_sram_256x64.sv",
    "rtl/ibw_sram_256x32.sv",
    "rtl/ibw_rf_64x64.sv",
    "rtl/ibw_sram_64x28.sv",
    "rtl/ibw_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ibw_bank_tb",
    "files": [
      "tb/ibw_bank_model_pkg.sv",
      "tb/ibw_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=reset +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "kit/models/fakeram_256x64.v",
    "kit/models/fakeram7_256x32.v",
    "kit/models/fakeregfile_64x64.v",
    "kit/models/fakeram7_64x28.v"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/ibw_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
