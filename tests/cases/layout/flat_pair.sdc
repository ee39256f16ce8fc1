# Clock of the small top and partition pair at the core period

create_clock -name clk -period 7.518 [get_ports clk]
set_input_delay -clock clk 1.0 [get_ports d]
set_output_delay -clock clk 1.0 [get_ports q]
