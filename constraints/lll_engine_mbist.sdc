# lll_engine memory BIST mode

source constraints/lll_engine_clocks.sdc

# Mode: scan off
set_case_analysis 0 [get_ports {north_test_mode south_test_mode}]
# Mode: no scan shift
set_case_analysis 0 [get_ports {north_scan_en south_scan_en}]
# Mode: every SRAM on its BIST port
set_case_analysis 1 [get_pins -hierarchical */A_BIST_EN]

source constraints/lll_engine_ports.sdc
