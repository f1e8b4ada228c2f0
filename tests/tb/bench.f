tests/tb/fru_tb_pkg.sv
tests/tb/fru_tb_apb.sv
tests/tb/fru_tb_sample.sv
tests/tb/fru_tb_dma.sv
tests/tb/fru_tb_east.sv
tests/tb/karshi_fru_tb.sv
