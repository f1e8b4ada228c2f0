# Bad input for the flat timing check: the top's constraints with a setup
# margin of 400 ps on clk, which no layout of this design meets

source constraints/karshi_fru.sdc
set_clock_uncertainty -setup 400 [get_clocks clk]
