{
  "top": "txdsp",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tx_clk",
      "period_ns": 0.9033,
      "target_ns": 0.9033
    },
    {
      "port": "link_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    }
  ],
  "reset": {
    "port": "tx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txdsp_tb",
    "files": [
      "tb/txdsp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fullscale",
      "+test=valid_gaps",
      "+test=reports,windup",
      "+test=report_ages",
      "+test=tx_reset,reset_close",
      "+test=powerup,link_reset",
      "+test=collisions",
      "+test=config",
      "+test=capture",
      "+test=backpressure,link_order",
      "+test=offsets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txdsp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A 0.3pJ/bit 112Gb/s PAM4 1+0.5D TX-DFE Precoder and 8-tap FFE in 14nm CMOS (digital implementation section)"
    ]
  }
}
