# Tile constraints naming a port and a pin that the netlist lacks
create_clock -name clk -period 740.7 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk -max 300 [get_ports scan_enable]
set_load 5 [get_pins {u_result/res_pixel_q[0]/D}]
