rtl/fru_pkg.sv
rtl/top/fru_collector_buffer.sv
rtl/top/fru_collector.sv
tests/unit/pixel/tb_fru_collector.sv
