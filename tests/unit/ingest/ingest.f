rtl/fru_pkg.sv
rtl/top/fru_plan_pkg.sv
rtl/common/fru_clock_gate.sv
/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/unit/ingest/ingest_tb_pkg.sv
rtl/common/fru_ram_sp.sv
sim/macros/fakeram_256x64.sv
rtl/top/fru_ingest_band.sv
rtl/top/fru_ingest_cell.sv
rtl/top/fru_ingest_check.sv
rtl/top/fru_ingest_bank.sv
rtl/top/fru_ingest_mirror.sv
rtl/top/fru_ingest.sv
rtl/top/fru_plan_walk.sv
rtl/top/fru_plan_prefill.sv
rtl/top/fru_plan_group.sv
rtl/top/fru_plan_step.sv
rtl/top/fru_plan_value.sv
rtl/top/fru_plan_pack.sv
rtl/top/fru_plan_pop.sv
rtl/top/fru_plan_release.sv
rtl/top/fru_ingest_plan.sv
tests/unit/ingest/tb_fru_ingest.sv
