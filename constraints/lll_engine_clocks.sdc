# lll_engine core clock at the functional period

create_clock -name clk -period 7.518 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]
