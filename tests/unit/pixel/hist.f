rtl/fru_pkg.sv
rtl/common/fru_clock_gate.sv
sim/macros/fakeregfile_128x64.sv
rtl/common/fru_rf_1r1w.sv
rtl/top/fru_history_window.sv
rtl/top/fru_history.sv
/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/unit/pixel/tb_pixel_pkg.sv
tests/unit/pixel/tb_hpf_source.sv
tests/unit/pixel/tb_release_model.sv
tests/unit/pixel/tb_fru_history.sv
