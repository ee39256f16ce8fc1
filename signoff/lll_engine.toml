# lll_engine partition: implementation configuration

include = "signoff/lll_engine.limits.toml"
design = "designs/lll_engine.json"

[files]
synth = "build/lll_engine/synth.v"
odb = "build/lll_engine/final.odb"
gds = "build/lll_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lll_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lll_engine_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lll_engine_mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Port budgets
# The top's registers sit beside the spine and the north strip, and each input copy may have to
# cross the partition to the register behind the OR, so the cycle is split 3.5 ns outside and
# 4.0 ns inside in every mode.
[[timing.port]]
name = ["north_*", "south_*"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# Clock and reset pins
[[timing.port]]
name = ["clk", "rst_n"]
driver = "sg13g2_buf_4"

# In scan shift the tester's reset reaches this pin through the top's bypass and changes with the
# shift clock: 3.5 ns at the tester and 6.5 ns in the top late, at least 0.5 ns in the top early
# (implementation notes, Reset timing across the hierarchy).
[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.5, 10.0]

# Clock-domain crossings
# The raw reset enters only the two-stage reset synchronizer (specification, Resets), whose stages it
# clears asynchronously and which releases one clk edge later.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
reason = "asynchronous assertion, synchronous release through two stages"

[[inserted]]
hold = { north_test_mode = 0, south_test_mode = 0, north_scan_en = 0, south_scan_en = 0 }
ports = ["north_scan_in*", "south_scan_in*", "north_scan_out*", "south_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched at placement, and the clock gates' test enables join test mode at the floorplan"
