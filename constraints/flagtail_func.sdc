# flagtail functional mode

source constraints/flagtail_clocks.sdc

# Mode: scan off
set_case_analysis 0 [get_ports test_mode]
# Mode: no scan shift
set_case_analysis 0 [get_ports scan_en]
# Mode: BIST off, so every macro in the partitions stays on its functional port
set_case_analysis 0 [get_pins -hierarchical */*_bist_en]

source constraints/flagtail_ports.sdc

# Resets
# In this mode each raw reset reaches only its own synchronizers' clears, all at this level, so its
# paths get a bound on wire and gate delay in place of a clocked budget.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Asynchronous inputs: the synchronizers make their release safe, so no hold check applies.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
