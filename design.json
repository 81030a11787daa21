{
  "top": "nhr",
  "files": [
    "rtl/nhr_sync.sv",
    "rtl/nhr_reset_sync.sv",
    "rtl/nhr_clock_gate.sv",
    "rtl/nhr_sram_256x128.sv",
    "rtl/nhr_sram_64x256.sv",
    "rtl/nhr_sram_256x32.sv",
    "rtl/nhr_evt_in.sv",
    "rtl/nhr_swp_out.sv",
    "rtl/nhr_workq.sv",
    "rtl/nhr_obj_arb.sv",
    "rtl/nhr_route_arb.sv",
    "rtl/nhr_trie_level.sv",
    "rtl/nhr_resolver.sv",
    "rtl/nhr_walker.sv",
    "rtl/nhr_updater.sv",
    "rtl/nhr_axi.sv",
    "rtl/nhr_mbist.sv",
    "rtl/nhr_tap.sv",
    "rtl/nhr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "aclk",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nhr_tb",
    "files": [
      "model/nhr_model.sv",
      "tb/nhr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=bist",
      "+test=resets",
      "+test=resync",
      "+test=recursion",
      "+test=errors",
      "+test=flow",
      "+test=hazards",
      "+test=lanes",
      "+test=recursive",
      "+test=range"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/nhr_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nhr/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells_per_object",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
