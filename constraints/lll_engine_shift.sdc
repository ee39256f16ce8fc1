# lll_engine scan shift mode

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# Mode: scan test, clock gates open and reset synchronizers bypassed
set_case_analysis 1 [get_ports {north_test_mode south_test_mode}]
# Mode: chains shifting
set_case_analysis 1 [get_ports {north_scan_en south_scan_en}]

source constraints/lll_engine_ports.sdc

# Reset
# In scan test rst_n is the tester's reset passed on by the top's bypass, and it changes with the
# shift clock. It is timed against the 40 ns clock, removal included. Late, 3.5 ns go to the tester
# and 6.5 ns to the top's path to this pin. Early, that path takes at least 0.5 ns, which the
# synchronizer beside the pin needs for removal, since its clock comes 0.4 ns after the mean.
set_input_delay {*}$outside -max 10.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.5 [get_ports rst_n]
