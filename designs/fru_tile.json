{
  "top": "fru_tile",
  "files": [
    "rtl/fru_pkg.sv",
    "rtl/common/fru_clock_gate.sv",
    "rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fru_tile_tb",
    "files": [
      "tests/unit/tile/fru_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile_workload"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=unit +seed=1",
      "+test=unit +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=unit +seed=3",
      "+test=unit +seed=4 +verilator+rand+reset+2 +verilator+seed+4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fru_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fru_tile.tcl",
    "sdc": [
      "constraints/fru_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
