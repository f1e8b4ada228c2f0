rtl/fru_pkg.sv
rtl/top/fru_plan_pkg.sv
rtl/common/fru_clock_gate.sv
rtl/top/fru_plan_walk.sv
rtl/top/fru_plan_prefill.sv
rtl/top/fru_plan_group.sv
rtl/top/fru_plan_step.sv
rtl/top/fru_plan_value.sv
rtl/top/fru_plan_pack.sv
rtl/top/fru_plan_pop.sv
rtl/top/fru_plan_release.sv
rtl/top/fru_ingest_plan.sv
/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/unit/plan/plan_tb.sv
