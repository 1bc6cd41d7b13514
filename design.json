{
  "top": "ldpc_slice",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ldpc_slice_tb",
    "files": [
      "tb/ldpc_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=3",
      "+test=frames",
      "+test=midcommit",
      "+test=registers",
      "+test=decoder_reset",
      "+test=commit_reset",
      "+test=bus_reset",
      "+test=test_mode",
      "+test=clock_stop",
      "+test=counters",
      "+test=paused_commit"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ldpc_decoder.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ldpc_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "port_cycles_per_position",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}