rtl/fru_pkg.sv
rtl/common/fru_sync.sv
rtl/common/fru_reset_sync.sv
rtl/common/fru_clock_gate.sv
rtl/top/fru_apb_reg.sv
rtl/top/fru_apb_regs.sv
rtl/top/fru_core_settings.sv
rtl/top/fru_metal_revision.sv
tests/unit/control/control_tb.sv
