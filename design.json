{
  "top": "karshi_fru",
  "files": [
    "rtl/fru_pkg.sv",
    "rtl/top/fru_plan_pkg.sv",
    "rtl/common/fru_clock_gate.sv",
    "rtl/common/fru_ram_sp.sv",
    "rtl/common/fru_reset_sync.sv",
    "rtl/common/fru_rf_1r1w.sv",
    "rtl/common/fru_sync.sv",
    "rtl/tile/fru_blend.sv",
    "rtl/tile/fru_clamp.sv",
    "rtl/tile/fru_filter.sv",
    "rtl/tile/fru_regfile.sv",
    "rtl/tile/fru_tile.sv",
    "rtl/top/fru_apb_reg.sv",
    "rtl/top/fru_apb_regs.sv",
    "rtl/top/fru_collector.sv",
    "rtl/top/fru_collector_buffer.sv",
    "rtl/top/fru_core_settings.sv",
    "rtl/top/fru_crossbar.sv",
    "rtl/top/fru_crossbar_copy.sv",
    "rtl/top/fru_history.sv",
    "rtl/top/fru_history_window.sv",
    "rtl/top/fru_ingest.sv",
    "rtl/top/fru_ingest_band.sv",
    "rtl/top/fru_ingest_bank.sv",
    "rtl/top/fru_ingest_cell.sv",
    "rtl/top/fru_ingest_check.sv",
    "rtl/top/fru_ingest_mirror.sv",
    "rtl/top/fru_ingest_plan.sv",
    "rtl/top/fru_metal_revision.sv",
    "rtl/top/fru_plan_group.sv",
    "rtl/top/fru_plan_pack.sv",
    "rtl/top/fru_plan_pop.sv",
    "rtl/top/fru_plan_prefill.sv",
    "rtl/top/fru_plan_release.sv",
    "rtl/top/fru_plan_step.sv",
    "rtl/top/fru_plan_value.sv",
    "rtl/top/fru_plan_walk.sv",
    "rtl/top/fru_reproject.sv",
    "rtl/top/fru_reproject_pixel.sv",
    "rtl/top/karshi_fru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "karshi_fru_tb",
    "files": [
      "sim/macros/*.sv",
      "tests/tb/*.sv"
    ],
    "inc": [
      "tests/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=reset_core +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_apb +seed=4",
      "+test=reset_both +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=errors +seed=6",
      "+test=commit +seed=7",
      "+test=motion +seed=8",
      "+test=lead +seed=9",
      "+test=loopback +seed=10",
      "+test=coarse +seed=11 +then=prefill_hold",
      "+test=apb +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fru_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fru_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/karshi_fru.tcl",
    "sdc": [
      "constraints/karshi_fru.sdc"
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
