rtl/fru_pkg.sv
rtl/top/fru_plan_pkg.sv
rtl/top/fru_plan_walk.sv
rtl/top/fru_plan_group.sv
rtl/top/fru_plan_step.sv
rtl/top/fru_plan_value.sv
rtl/top/fru_plan_pack.sv
rtl/top/fru_plan_pop.sv
rtl/top/fru_plan_release.sv
rtl/top/fru_ingest_plan.sv
tests/unit/plan/plan_tb.sv
