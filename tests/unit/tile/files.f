../../../rtl/common/fru_clock_gate.sv
../../../rtl/tile/fru_regfile.sv
../../../rtl/tile/fru_filter.sv
../../../rtl/tile/fru_clamp.sv
../../../rtl/tile/fru_blend.sv
../../../rtl/tile/fru_tile.sv
/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
fru_tile_tb.sv
