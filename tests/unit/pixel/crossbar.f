rtl/fru_pkg.sv
rtl/top/fru_crossbar_copy.sv
rtl/top/fru_crossbar.sv
tests/unit/pixel/tb_fru_crossbar.sv
