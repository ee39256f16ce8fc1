# lll_engine scan shift mode

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# Mode: scan test, clock gates open and reset synchronizers bypassed
set_case_analysis 1 [get_ports {north_test_mode south_test_mode}]
# Mode: chains shifting
set_case_analysis 1 [get_ports {north_scan_en south_scan_en}]

source constraints/lll_engine_ports.sdc
