sim/macros/fakeregfile_128x64.sv
rtl/common/fru_rf_1r1w.sv
tests/unit/pixel/tb_fru_rf_1r1w.sv
