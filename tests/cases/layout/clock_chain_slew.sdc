# Clock of the buffer-chain netlist with a clock-path transition limit that no buffer meets

source tests/cases/layout/clock_chain.sdc

set_max_transition -clock_path 0.005 [get_clocks clk]
