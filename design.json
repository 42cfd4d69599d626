{
  "top": "figbird_rce",
  "files": [
    "rtl/rce_pkg.sv",
    "rtl/rce_sync2.sv",
    "rtl/rce_reset_sync.sv",
    "rtl/rce_clock_gate.sv",
    "rtl/rce_cdc_handshake.sv",
    "rtl/rce_crc32c.sv",
    "rtl/rce_journal.sv",
    "rtl/rce_deptab.sv",
    "rtl/rce_gcfg.sv",
    "rtl/rce_mbist.sv",
    "rtl/rce_apb_regs.sv",
    "rtl/rce_passthru.sv",
    "rtl/rce_slot_alloc.sv",
    "rtl/rce_slot_state.sv",
    "rtl/rce_gstate.sv",
    "rtl/rce_ack.sv",
    "rtl/rce_retx.sv",
    "rtl/rce_tscan.sv",
    "rtl/rce_retire.sv",
    "rtl/rce_intake.sv",
    "rtl/rce_dispatch.sv",
    "rtl/rce_framer.sv",
    "rtl/figbird_rce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rce_tb",
    "files": [
      "tb/rce_ref_model.sv",
      "tb/rce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=retx",
      "+test=acks",
      "+test=backpressure",
      "+test=bist",
      "+test=config",
      "+test=longwrite",
      "+test=fulljournal",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rce_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/config.mk",
    "sdc": [
      "flow/constraints/figbird_rce.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
