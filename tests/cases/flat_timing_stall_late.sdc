# setup uncertainty of 500 ps on clk, more than the stall path's slack
set_clock_uncertainty -setup 500 [get_clocks clk]
