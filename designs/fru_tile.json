{
  "top": "fru_tile",
  "files": ["rtl/fru_pkg.sv", "rtl/common/fru_clock_gate.sv", "rtl/tile/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "karshi_fru_tb",
    "files": ["rtl/common/fru_sync.sv", "rtl/common/fru_reset_sync.sv", "rtl/common/fru_ram_sp.sv", "rtl/common/fru_rf_1r1w.sv", "rtl/top/*.sv", "sim/macros/*.sv", "tests/tb/*.sv"],
    "inc": ["tests/tb"],
    "data": ["tests/cases"],
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/fru_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/fru_tile.tcl", "sdc": ["constraints/fru_tile.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
