{
  "top": "ibw_top",
  "files": [
    "build/eco/rtl/ibw_pkg.sv",
    "build/eco/rtl/ibw_secded_pkg.sv",
    "build/eco/rtl/ibw_secded_enc.sv",
    "build/eco/rtl/ibw_secded_dec.sv",
    "build/eco/rtl/ibw_clock_gate.sv",
    "build/eco/rtl/ibw_sync.sv",
    "build/eco/rtl/ibw_reset_sync.sv",
    "build/eco/rtl/ibw_sram_256x64.sv",
    "build/eco/rtl/ibw_sram_256x32.sv",
    "build/eco/rtl/ibw_rf_64x64.sv",
    "build/eco/rtl/ibw_sram_64x28.sv",
    "build/eco/rtl/ibw_bank.sv",
    "build/eco/rtl/ibw_rx_fifo.sv",
    "build/eco/rtl/ibw_align.sv",
    "build/eco/rtl/ibw_rx.sv",
    "build/eco/rtl/ibw_revision.sv",
    "build/eco/rtl/ibw_ctrl.sv",
    "build/eco/rtl/ibw_alloc.sv",
    "build/eco/rtl/ibw_sched.sv",
    "build/eco/rtl/ibw_read.sv",
    "build/eco/rtl/ibw_top.sv"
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
      "build/eco/tb/ibw_model_pkg.sv",
      "build/eco/tb/ibw_tb.sv"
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
  "model": "build/eco/tb/ibw_model_pkg.sv",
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
