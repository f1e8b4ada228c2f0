rtl/fru_pkg.sv
rtl/top/fru_reproject_pixel.sv
rtl/top/fru_reproject.sv
tests/unit/pixel/tb_pixel_pkg.sv
tests/unit/pixel/tb_fru_reproject.sv
