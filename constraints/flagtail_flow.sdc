# flagtail constraints for the implementation flow
# Scan enable is left free, so placement and repair time the shift paths as well.

source constraints/flagtail_clocks.sdc

# Clock tree slew
# Sign-off holds clock pins to 150 ps at the typical corner. The flow times the slow corner, where
# 200 ps leaves about that.
set_max_transition 0.200 -clock_path [all_clocks]

# Data slew
# Without a bound below the library's, repair left a sg13g2_buf_1 driving 260 fF of the reset tree
# along the spine (1.6 ns of slew, 1.3 ns in one stage) in front of the reset ports' 5 ns bound.
set_max_transition 1.0 [current_design]

source constraints/flagtail_ports.sdc

# Resets
# With test mode free, the functional bound also covers the bypass paths into every register and
# the partitions' pins, which keeps them well inside the shift budget.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Asynchronous inputs: the synchronizers make their release safe, so no hold check applies.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Test mode
# It is static in every mode and held by case analysis at sign-off. Here it is left free, so that
# repair buffers its net, and its paths into the reset bypass and the clock gates get two cycles.
set_max_delay 15.0 -ignore_clock_latency -from [get_ports test_mode]
# Static input: no hold check.
set_false_path -hold -from [get_ports test_mode]

# Scan enable
# It changes only between shift and capture, and sign-off's shift mode times it against the 40 ns
# shift clock. Here its 6,500-flop tree gets a bound of two core cycles from the port, counted
# without the port budget's reference to the registers' clock arrival (7.5 ns at the top after the
# tree, which left that bound 4 ns). The hold budget keeps its reference, and test mode is bounded
# the same way.
set_input_delay -max 0.0 -clock clk [get_ports {test_mode scan_en}]
set_max_delay 15.0 -ignore_clock_latency -from [get_ports scan_en]
