# lll_engine constraints for the implementation flow
# Scan enable is left free, so placement and repair time the shift paths as well.

source constraints/lll_engine_clocks.sdc

# Clock tree slew
# Sign-off holds clock pins to 150 ps at the typical corner. The flow times the slow corner, where
# 200 ps leaves about that.
set_max_transition 0.200 -clock_path [all_clocks]

# Data slew
# Without a bound below the library's, the ECO left a sg13g2_nand4_1 driving 85 fF in lane 0's
# multiplier at 1.5 ns of slew, 1.28 ns in one stage of the worst path.
set_max_transition 1.0 [current_design]

source constraints/lll_engine_ports.sdc

# Reset
# With test mode free, the bypass paths into every register keep the 5.0 ns they were built to,
# well inside the shift budget, and the synchronizer gets the functional modes' 2.5 ns.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 2.5 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_reset_sync/stage*/RESET_B]
# Asynchronous input: the synchronizer makes its release safe, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]

# Test mode
# It is static in every mode and held by case analysis at sign-off. Here it is left free, so that
# repair buffers its net, and its paths into the reset bypass and the clock gates get two cycles.
set_max_delay 15.0 -ignore_clock_latency -from [get_ports {north_test_mode south_test_mode}]
# Static input: no hold check.
set_false_path -hold -from [get_ports {north_test_mode south_test_mode}]

# Scan enable
# Sign-off holds it by case analysis in every mode, and on the tester it changes only between shift and
# capture, with the 40 ns shift clock. Timed at the functional period, its fanout to every scan flop was
# the worst setup of the tree stage (-0.17 ns, place-14), so it gets the 15 ns that the top gives its
# own part of the same net.
set_max_delay 15.0 -ignore_clock_latency -from [get_ports {north_scan_en south_scan_en}]
