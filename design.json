{
  "top": "prs",
  "files": [
    "rtl/prs_pkg.sv",
    "rtl/prs_sync.sv",
    "rtl/prs_clock_gate.sv",
    "rtl/prs_sram_64x256.sv",
    "rtl/prs_sram_64x28.sv",
    "rtl/prs_rule_store.sv",
    "rtl/prs_engine.sv",
    "rtl/prs_extract.sv",
    "rtl/prs_head_buffer.sv",
    "rtl/prs_in_stage.sv",
    "rtl/prs_order_tracker.sv",
    "rtl/prs_out_fifo.sv",
    "rtl/prs_cfg_axi.sv",
    "rtl/prs_csr.sv",
    "rtl/prs_mbist.sv",
    "rtl/prs_tap.sv",
    "rtl/prs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prs_tb",
    "files": [
      "tb/prs_tb_pkg.sv",
      "tb/prs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=endings",
      "+test=resets",
      "+test=update",
      "+test=axi",
      "+test=mbist",
      "+test=bist_short +sram_short=4",
      "+test=core_reset_short",
      "+test=depth_mix"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/prs_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/prs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpps",
    "claimed": 450.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ParserHawk: program-synthesis-based parser compilation"
    ]
  }
}
