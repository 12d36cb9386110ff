{
  "top": "ulysses_mcr",
  "files": [
    "rtl/mcr_clock_gate.sv",
    "rtl/mcr_credit_bank.sv",
    "rtl/mcr_decision_gate.sv",
    "rtl/mcr_drop_count.sv",
    "rtl/mcr_egress.sv",
    "rtl/mcr_expand.sv",
    "rtl/mcr_ingress.sv",
    "rtl/mcr_pick.sv",
    "rtl/mcr_regs.sv",
    "rtl/mcr_rf_128x64.sv",
    "rtl/mcr_slot_ctrl.sv",
    "rtl/mcr_sram_128x64.sv",
    "rtl/mcr_sram_256x128.sv",
    "rtl/mcr_sram_32x46.sv",
    "rtl/mcr_staging.sv",
    "rtl/ulysses_mcr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axil_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ulysses_mcr_tb",
    "files": [
      "model/mcr_model.sv",
      "tb/ulysses_mcr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=r1 +seed=5",
      "+test=r2 +seed=6",
      "+test=r3 +seed=7",
      "+test=r4 +seed=8",
      "+test=limits +seed=9",
      "+test=resets +seed=10",
      "+test=resets +seed=11",
      "+test=reset_sweep +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mcr_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_32x46",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
