{
  "top": "erc_slice",
  "files": [
    "build/eco/rtl/common/erc_pkg.sv",
    "build/eco/rtl/common/erc_clock_gate.sv",
    "build/eco/rtl/common/erc_reset_sync.sv",
    "build/eco/rtl/common/erc_sram.sv",
    "build/eco/rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "erc_tb",
    "files": [
      "build/eco/rtl/top/*.sv",
      "build/eco/tb/erc_tb_pkg.sv",
      "build/eco/tb/erc_tb_memory.sv",
      "build/eco/tb/erc_tb.sv"
    ],
    "instance": "dut.u_slice0",
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=formats",
      "+test=hot_row",
      "+test=flush",
      "+test=errors",
      "+test=random +seed=1",
      "+test=reserve",
      "+test=reserve_cases",
      "+test=workload +reserve",
      "+test=latency +reserve",
      "+test=random +seed=3 +reserve"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/erc_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/erc_slice.func.sdc",
      "flow/sdc/erc_slice_eco.func.sdc"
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
