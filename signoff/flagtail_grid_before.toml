# flagtail top level on the route-2 power grid (flow/grid_before.tcl), for the IR map before the grid fixes
#
# Included files may not override one another, so this is signoff/flagtail.toml with its own
# database and the route-2 taps. Keep the rest in step with that file.

include = "signoff/flagtail.limits.toml"
design = "design.json"

[files]
synth = "build/flagtail/synth.v"
odb = "build/flagtail_grid_before/final.odb"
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

# Clock-domain crossings
# Each raw reset enters only its two-stage synchronizers (specification, Resets), whose stages it
# clears asynchronously. The register reset has one synchronizer in reg_clk and one in clk.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "asynchronous assertion, synchronous release through two stages"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.stage1", "u_reg_reset.stage2", "u_reg_reset_in_core.stage1", "u_reg_reset_in_core.stage2"]
reason = "asynchronous assertion, synchronous release through two stages in each clock"

[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched at placement, and the clock gates' test enables join test mode at the floorplan"

# Inputs that no register uses
# The slave ignores the protection bits and address bits 1:0, and no writable register has a field
# above bit 15, so data bits 31:16 and their strobes reach nothing (interface, AXI4-Lite slave).
[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]",
         "s_axil_araddr[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]",
         "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]",
         "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
         "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "AXI4-Lite inputs that the register map does not use"

# Scan lockups
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "where a scan chain changes clock, a lockup latch holds the launching flop's value for half a cycle"

# Supply taps
# Today's x, on the middle of each rail's 8 um edge strap, VDD outside at both edges (the grid
# script prints them). No tap has a pad, as on route-2.
[power]
sources.VDD = [["TopMetal2", 761.60, 3033.90], ["TopMetal2", 2284.80, 3033.90], ["TopMetal2", 3808.00, 3033.90],
               ["TopMetal2", 1142.40, 4.78], ["TopMetal2", 3427.20, 4.78]]
sources.VSS = [["TopMetal2", 761.60, 3020.90], ["TopMetal2", 2284.80, 3020.90], ["TopMetal2", 3808.00, 3020.90],
               ["TopMetal2", 1142.40, 17.78], ["TopMetal2", 3427.20, 17.78]]
