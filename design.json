{
  "top": "dirchk_top",
  "files": [
    "rtl/common/dirchk_pkg.sv",
    "rtl/common/dirchk_[!p]*.sv",
    "rtl/port/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "lnk_clk0",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lnk_clk1",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lnk_clk2",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lnk_clk3",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lnk_clk4",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lnk_clk5",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lnk_clk6",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lnk_clk7",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lnk_rst_n0",
      "active": "low",
      "sync": true
    },
    {
      "port": "lnk_rst_n1",
      "active": "low",
      "sync": true
    },
    {
      "port": "lnk_rst_n2",
      "active": "low",
      "sync": true
    },
    {
      "port": "lnk_rst_n3",
      "active": "low",
      "sync": true
    },
    {
      "port": "lnk_rst_n4",
      "active": "low",
      "sync": true
    },
    {
      "port": "lnk_rst_n5",
      "active": "low",
      "sync": true
    },
    {
      "port": "lnk_rst_n6",
      "active": "low",
      "sync": true
    },
    {
      "port": "lnk_rst_n7",
      "active": "low",
      "sync": true
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dirchk_tb",
    "files": [
      "tb/dirchk_bench_pkg.sv",
      "tb/dirchk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=normal",
      "+test=workload",
      "+test=busy",
      "+test=directed",
      "+test=tracker",
      "+test=drops",
      "+test=log",
      "+test=wrap",
      "+test=async",
      "+test=resets +verilator+rand+reset+2",
      "+test=reset_sweep +verilator+rand+reset+2",
      "+test=models"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dirchk_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram_256x64",
    "dirchk_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dirchk_top/config.mk",
    "sdc": [
      "constraints/dirchk_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_verdicts_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
