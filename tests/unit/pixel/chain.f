rtl/fru_pkg.sv
sim/macros/fakeregfile_128x64.sv
rtl/common/fru_rf_1r1w.sv
rtl/top/fru_history_window.sv
rtl/top/fru_history.sv
rtl/top/fru_reproject_pixel.sv
rtl/top/fru_reproject.sv
rtl/top/fru_crossbar_copy.sv
rtl/top/fru_crossbar.sv
tests/unit/pixel/tb_pixel_pkg.sv
tests/unit/pixel/tb_hpf_source.sv
tests/unit/pixel/tb_release_model.sv
tests/unit/pixel/tb_pixel_chain.sv
