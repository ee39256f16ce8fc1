# flagtail clocks at the functional periods
# reg_clk comes from the same source as clk with its rising edges on every second clk edge, so the
# two are timed together with no clock groups.

create_clock -name clk -period 7.518 [get_ports clk]
create_clock -name reg_clk -period 15.036 [get_ports reg_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]
