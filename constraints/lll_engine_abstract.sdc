# lll_engine timing views for the top
# Ports get no driver here, because the model would count its delay into every arc.

source constraints/lll_engine_clocks.sdc

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
