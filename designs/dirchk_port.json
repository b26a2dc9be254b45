{
  "top": "dirchk_port",
  "files": [
    "rtl/common/dirchk_pkg.sv",
    "rtl/common/dirchk_[!p]*.sv",
    "rtl/port/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lnk_clk",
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
      "port": "lnk_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dirchk_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/dirchk_bench_pkg.sv",
      "tb/dirchk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dirchk_port/config.mk",
    "sdc": [
      "constraints/dirchk_port.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
