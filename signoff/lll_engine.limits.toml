# lll_engine partition: the specification's limits.
# Its port budgets are the project's own, since the top sets them.

kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the partition's own estimate of 17,000 cells.
cells = 34000

[limits]
# The partition's share of the 1.6% at virus power; the top has 0.9%.
ir_drop_pct = 0.7

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
workload = "test=virus"

# Clocks

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["*"]
modes = ["func", "mbist"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.225]

# Outline: the specification's 52% partition utilization, cells and macros over the core, taken on
# the frozen RTL's final layout (1,008,610 um2 of cells, 372,722 um2 of macros) with the core
# margins added.
[[goal]]
figure = "die_area_um2"
max = 2700000.0
