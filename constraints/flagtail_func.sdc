# flagtail functional mode

source constraints/flagtail_clocks.sdc

# Mode: scan off
set_case_analysis 0 [get_ports test_mode]
# Mode: no scan shift
set_case_analysis 0 [get_ports scan_en]
# Mode: BIST off, so every macro in the partitions stays on its functional port
set_case_analysis 0 [get_pins -hierarchical */*_bist_en]

source constraints/flagtail_ports.sdc
