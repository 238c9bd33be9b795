{
  "top": "fecd",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fecd_tb",
    "files": [
      "tb/fecd_tb_pkg.sv",
      "tb/fecd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stress +seed=3",
      "+test=cases",
      "+test=config +seed=5",
      "+test=ingress +seed=7",
      "+test=resets +seed=11",
      "+test=stalls +seed=13",
      "+test=boundaries +seed=17",
      "+test=backlog +seed=19",
      "+test=array",
      "+test=first_beats +seed=3",
      "+test=timer"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/fecd_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fecd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The Scheduling Question (USB module 27)"
    ]
  }
}
