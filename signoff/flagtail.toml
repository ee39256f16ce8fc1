# flagtail top level: implementation configuration

include = "signoff/flagtail.limits.toml"
design = "design.json"

[files]
synth = "build/flagtail/synth.v"
odb = "build/flagtail/final.odb"
gds = "build/flagtail/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/flagtail_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flagtail_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/flagtail_mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "lll_engine"
lef = "build/lll_engine/lll_engine.lef"
gds = "build/lll_engine/final.gds"
lib = { slow = "build/lll_engine/lll_engine_slow.lib", typical = "build/lll_engine/lll_engine_typ.lib", fast = "build/lll_engine/lll_engine_fast.lib" }

# Drivers and loads of the specification's streams and registers
[[timing.port]]
name = ["rin_*", "det_*", "s_axil_*"]
driver = "sg13g2_buf_4"
load_ff = 10

# The specification's budgets hold in scan shift too, where the streams and the slave stay idle.
[[timing.port]]
name = ["rin_*"]
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["det_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["s_axil_*"]
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

# Clock and reset pins
[[timing.port]]
name = ["clk", "reg_clk", "rst_n", "reg_rst_n"]
driver = "sg13g2_buf_4"

# Test ports
# Shift runs at 40 ns, and the same budget as the partition's link ports leaves most of it inside.
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched at placement, and the clock gates' test enables join test mode at the floorplan"

# Scan lockups
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "where a scan chain changes clock, a lockup latch holds the launching flop's value for half a cycle"

# Supply taps
# Five a rail on the TopMetal2 edge straps, north at W/6, W/2 and 5W/6 and south at W/4 and 3W/4,
# with VDD and VSS side by side.
[power]
sources.VDD = [["TopMetal2", 710.56, 2829.78], ["TopMetal2", 2131.68, 2829.78], ["TopMetal2", 3552.80, 2829.78],
               ["TopMetal2", 1065.84, 4.78], ["TopMetal2", 3197.52, 4.78]]
sources.VSS = [["TopMetal2", 710.56, 2816.78], ["TopMetal2", 2131.68, 2816.78], ["TopMetal2", 3552.80, 2816.78],
               ["TopMetal2", 1065.84, 17.78], ["TopMetal2", 3197.52, 17.78]]