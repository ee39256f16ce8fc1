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

# Resets
# In scan test the synchronizers pass the raw resets straight to every register of both levels, and
# the tester changes them with the shift clock. They are timed like the other test inputs against
# the 40 ns clocks, removal included. The partition's shift constraints give this level 6.5 ns from
# the pin to theirs.
set_input_delay {*}$core_outside -max 3.5 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$register_outside -max 3.5 [get_ports reg_rst_n]
set_input_delay {*}$register_outside -min 0.0 [get_ports reg_rst_n]
