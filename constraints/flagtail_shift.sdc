# flagtail scan shift mode

create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Mode: scan test, clock gates open and reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# Mode: chains shifting
set_case_analysis 1 [get_ports scan_en]

source constraints/flagtail_ports.sdc
