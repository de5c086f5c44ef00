{
  "top": "tradewind",
  "files": [
    "rtl/tw_pkg.sv",
    "rtl/alt.sv",
    "rtl/kept.sv",
    "rtl/labeler.sv",
    "rtl/lane.sv",
    "rtl/lsq.sv",
    "rtl/map_out.sv",
    "rtl/mbist.sv",
    "rtl/mdl_out.sv",
    "rtl/nbhd.sv",
    "rtl/pass_ctrl.sv",
    "rtl/ring_node.sv",
    "rtl/solver.sv",
    "rtl/stats.sv",
    "rtl/stats_bank.sv",
    "rtl/stream_in.sv",
    "rtl/tradewind.sv",
    "rtl/tw_clock_gate.sv",
    "rtl/tw_eqbank.sv",
    "rtl/tw_linemem.sv",
    "rtl/tw_reset_sync.sv",
    "rtl/tw_resrow.sv",
    "rtl/tw_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tradewind_tb",
    "files": [
      "tb/tradewind_link_check.sv",
      "tb/tradewind_ring_host.sv",
      "tb/tradewind_stream_source.sv",
      "tb/tradewind_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=preview",
      "+test=idle",
      "+test=passes",
      "+test=stalls",
      "+test=resets",
      "+test=ring",
      "+test=bist",
      "+test=errors",
      "+test=labels",
      "+test=abandon"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tradewind_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vector_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
