{
  "top": "erc_top",
  "files": [
    "rtl/common/erc_pkg.sv",
    "rtl/common/erc_clock_gate.sv",
    "rtl/common/erc_reset_sync.sv",
    "rtl/common/erc_sram.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ctrl_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "erc_tb",
    "files": [
      "tb/erc_tb_pkg.sv",
      "tb/erc_tb_memory.sv",
      "tb/erc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=formats",
      "+test=hot_row",
      "+test=held_channel",
      "+test=reset_axi",
      "+test=reset_phases",
      "+test=reset_transfers",
      "+test=flush",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/erc_model.py",
  "macros": [
    "fakeram_256x128",
    "erc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/erc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "channel_occupancy",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
