# flagtail memory BIST mode
# The macros' A_BIST_EN pins lie inside the partitions and are held by their own mode constraints.
# At this level the partitions' bist_en inputs stay free, so their change at the start and end of
# a march is timed.

source constraints/flagtail_clocks.sdc

# Mode: scan off
set_case_analysis 0 [get_ports test_mode]
# Mode: no scan shift
set_case_analysis 0 [get_ports scan_en]

source constraints/flagtail_ports.sdc
