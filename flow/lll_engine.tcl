# lll_engine settings, by stage of the flow

set top lll_engine

# Synthesis
set rtl_files [concat [lsort [glob rtl/common/*.sv]] [lsort [glob rtl/engine/*.sv]]]
set blackbox_files {}
set abc_load_ff 6.0
set clock_gate_min_flops 4

# Views
set macro_lefs [list $sram_lef]
foreach corner {slow typ fast} {
  set macro_libs($corner) [list $sram_lib($corner)]
}
set flow_sdc constraints/lll_engine_flow.sdc

# Floorplan
# The outline and the macro column are derived in the implementation notes.
set die_width 2077.92
set die_height 1288.98
set core_inset_x 2.40
set core_inset_y 3.78
set macro_halo 6.0
# The column fills the core's height: the outer macro of each pair stands on the core's edge, the two
# inner ones meet back to back across two halos, and each channel takes what is left. A channel's
# mouth on its east end carries every net between its bank logic and the core (350 in the R channel),
# and channels of 70 um overflowed there.
set sram_height 118.78
set pair_gap [expr {2 * $macro_halo}]
set pair_channel [expr {(($die_height - 2 * $core_inset_y) - 4 * $sram_height - $pair_gap) / 2}]
# Rows kept for cells along the pin edge of each macro; the rest of a channel is blocked.
set channel_band 70.0

# Macro of each bank, by the end of its instance path
set bank_macros {
  r0 {*g_phase\[0\].u_r_bank/*}
  t0 {*g_phase\[0\].u_t_bank/*}
  r1 {*g_phase\[1\].u_r_bank/*}
  t1 {*g_phase\[1\].u_t_bank/*}
}

# Pin groups along the north and south edges, west to east
set pin_layer Metal2
set pin_pitch 2.88
set pin_group_gap 14.4
set pin_groups {
  load   {ld_valid ld_close ld_close_last ld_data ld_bank_free}
  unload {ul_credit ul_valid ul_slot_last ul_status ul_data}
  bist   {bist_en bist_op bist_addr bist_pattern bist_clear st_bist_fail}
  config {cfg_delta cfg_cap cfg_stress}
  status {st_busy st_cap_event st_format_event}
  test   {test_mode scan_en scan_in scan_out}
}
# The pins start east of the SRAM column, because nothing routes vertically across the macros.
set pin_column_clearance 20.0
set center_pins {clk rst_n}
set test_mode_ports {north_test_mode south_test_mode}

# Power grid
# The TopMetal1 straps are the partition's supply pins.
set grid_check_args {}
set tm1_width 4.0
set tm1_spacing 4.0
set tm1_pitch 75.6
set tm1_offset 20.0
set m5_width 2.0
set m5_spacing 2.0
set m5_pitch 12.0
set m5_offset 4.0

# Placement
set place_density 0.62
set max_utilization 70

# Port buffers
# Sign-off wants a buffer at every port that switches. Without them the partition's sign-off found
# 178 ports (route-6) and 237 ports (route-7) that meet logic directly, and at the top a partition
# output drove its whole wire to the top's first buffer (2.41 ns of slew on top route-5).
set port_buffer_cell sg13g2_buf_4
# Each SRAM output drives one buffer at its pin. On route-7 the ECO's routing left an A_DOUT pin at
# 65.9 fF against the macro's 64 fF limit.
set macro_output_buffer sg13g2_buf_4

# Clock tree
# The sequencer's gated write-data registers sit beside both banks, so a gate's registers are split
# into groups of at most 64 within 150 um, each with its own copy of the gate (411 copies on
# place-11's placement). The bank wrappers' gates stay whole: their registers stand along an SRAM's
# 784 um pin edge, and on route-8 the 16 copies of each, with their enable buffered again along that
# edge, missed setup by 4.37 ns after the tree and filled the pin-edge rows (runs/route_8.rst).
set clock_gate_max_sinks 64
set clock_gate_max_extent 150.0
set clock_gate_keep_whole {u_banks/*}
proc before_clock_tree {} {
  split_clock_gates $::clock_gate_max_sinks $::clock_gate_max_extent $::clock_gate_keep_whole
  # The copies spread each enable over its gate's whole group, so its net is buffered again.
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
  detailed_placement {*}$::legalize_args
}

# Tree stages 400 um apart. A sg13g2_buf_16 stage takes about 0.12 ns at the slow corner and its
# wire up to 400 um adds only 0.02 to 0.06 ns, so the tree is shortest with the fewest stages. At
# 180 um every level of the H-tree took two buffers, and the latest clock pin arrived at 3.36 ns on
# place-13's placement.
set cts_buffer_distance 400

# After the tree, the tree builder's own delay buffers are taken out, the loads that it reached
# across the macros get a buffer in their own band, and the early parts of the tree are delayed to
# within 0.15 ns of the latest sink. The tree builder balances the registers' tree against the clock
# gates' trees by estimated averages, and on place-13 it put about 1 ns of delay buffers in front of
# most sinks, the latest ones included. Delays of the cells are those at the slow corner in front of
# a sg13g2_buf_16.
# The two trees part at the clock pin, so the 5% derate counts on the whole latency of both ends of
# a path (about 0.24 ns at 2.45 ns) and no common path gives any of it back. With a window of 0.3 ns
# the capture clock of the worst paths came 0.5 ns before the launch clock (cts-11); with 0.15 ns,
# 0.3 ns, and the tree stage's setup went from -1.01 to -0.77 ns for the same hold buffers (cts-12).
source flow/clock_balance.tcl
proc after_clock_tree {} {
  puts "Tree delay buffers removed: [remove_tree_delay_buffers]"
  puts "Band crossing buffers: [buffer_band_crossings $::cts_root_buffer 300.0]"
  set delay_cells {sg13g2_dlygate4sd3_1 0.70 sg13g2_dlygate4sd1_1 0.32 sg13g2_buf_2 0.15 sg13g2_buf_16 0.10}
  puts "Clock delay cells: [balance_clock_tree $delay_cells {sg13g2_buf_8 0.12} 0.15 4]"
}

# ECO: keep the global routes of the nets that the repair leaves alone, clock nets among them.
# The channels' middles stay blocked (eco_open_channels unset): on route-8 the buffers that stood
# there routed through the channels' mouths, and the ECO's incremental global routing did not
# converge.
set eco_keep_routes 1

# Abstract
set abstract_sdc constraints/lll_engine_abstract.sdc
