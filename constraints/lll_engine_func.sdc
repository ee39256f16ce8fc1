# lll_engine functional mode

source constraints/lll_engine_clocks.sdc

# Mode: scan off
set_case_analysis 0 [get_ports {north_test_mode south_test_mode}]
# Mode: no scan shift
set_case_analysis 0 [get_ports {north_scan_en south_scan_en}]
# Mode: every SRAM on its functional port
set_case_analysis 0 [get_pins -hierarchical */A_BIST_EN]

source constraints/lll_engine_ports.sdc

# Reset
# In this mode rst_n is the top's synchronized core reset, launched by a clk register, and reaches
# only this level's synchronizer. Its bound leaves the top 3.5 ns of the cycle, as for a link
# input, and about 1.3 ns for clock skew between the levels.
set_max_delay 2.5 -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous input at this level: the synchronizer makes its release safe, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]
