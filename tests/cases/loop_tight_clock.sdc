# clk_core loses 200 ps to uncertainty, which the packing loop's 100 ps reserve can't absorb
set_clock_uncertainty -setup 233 [get_clocks clk_core]
