{
  "top": "ibw_top",
  "files": [
    "rtl/ibw_pkg.sv",
    "rtl/ibw_secded_pkg.sv",
    "rtl/ibw_secded_enc.sv",
    "rtl/ibw_secded_syndrome.sv",
    "rtl/ibw_secded_fix.sv",
    "rtl/ibw_secded_dec.sv",
    "rtl/ibw_clock_gate.sv",
    "rtl/ibw_sync.sv",
    "rtl/ibw_reset_sync.sv",
    "rtl/ibw_sram_256x64.sv",
    "rtl/ibw_sram_256x32.sv",
    "rtl/ibw_rf_64x64.sv",
    "rtl/ibw_sram_64x28.sv",
    "rtl/ibw_bank.sv",
    "rtl/ibw_rx_fifo.sv",
    "rtl/ibw_align.sv",
    "rtl/ibw_rx.sv",
    "rtl/ibw_revision.sv",
    "rtl/ibw_ctrl.sv",
    "rtl/ibw_alloc.sv",
    "rtl/ibw_sched.sv",
    "rtl/ibw_read.sv",
    "rtl/ibw_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_rx",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ibw_tb",
    "files": [
      "tb/ibw_model_pkg.sv",
      "tb/ibw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mixed",
      "+test=ecc",
      "+test=full",
      "+test=ctrl",
      "+test=reset_rx",
      "+test=reset_core",
      "+test=reset_both",
      "+test=review",
      "+test=stress +seed=1",
      "+test=stress +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ibw_model_pkg.sv",
  "macros": [
    "kit/models/fakeram_256x64.v",
    "kit/models/fakeram7_256x32.v",
    "kit/models/fakeregfile_64x64.v",
    "kit/models/fakeram7_64x28.v",
    "ibw_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/ibw_top.func.sdc"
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
