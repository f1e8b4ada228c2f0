rtl/fru_pkg.sv
rtl/common/fru_clock_gate.sv
rtl/top/fru_collector_buffer.sv
rtl/top/fru_collector.sv
/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/unit/pixel/tb_fru_collector.sv
