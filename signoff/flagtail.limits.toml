# flagtail top level: the specification's limits.
# Levels: flagtail (top) and lll_engine (hardened partition, four copies).
# Clocks: clk (core) and reg_clk (register), edge-aligned and synchronous.
# Modes: func, shift (scan shift) and mbist (memory BIST).

kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the top level's own estimate of 11,000 cells.
cells = 22000

# The register clock is edge-aligned and synchronous with the core clock.
related_clocks = [["clk", "reg_clk"]]

[limits]
# 2% (24 mV) per rail at 1.25 times virus power is 1.6% at virus power.
# The levels' drops add: 0.9% here (taps to the partitions' TopMetal1), 0.7% inside a partition.
ir_drop_pct = 0.9

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[power]
# Static IR drop is signed off under the power virus.
workload = "test=virus"

# Clocks

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "mbist"]
period_ns = 15.036
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["*"]
modes = ["func", "mbist"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.225]

# Port budgets

[[timing.port]]
name = ["rin_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["det_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

# Throughput: one tone every 44 cycles over four engines, i.i.d. Rayleigh channels.
[[goal]]
figure = "bench_cycles_per_tone"
max = 44.0

# Outline: four partitions at the specification's 52% utilization, the 30 um channel, the spine and
# the edge margins of the power grid, at 1.5:1.
[[goal]]
figure = "die_area_um2"
max = 14000000.0
