# Register file timing case: 422 ps of setup uncertainty on clk, 400 more than the constraints
set_clock_uncertainty -setup 422 [get_clocks clk]
