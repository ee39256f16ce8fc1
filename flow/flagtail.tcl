# flagtail settings, by stage of the flow

set top flagtail

# Synthesis
# Only the partition's ports are read here, and the rest of it comes from its abstract.
set rtl_files [concat [lsort [glob rtl/common/*.sv]] [lsort [glob rtl/top/*.sv]]]
set blackbox_files {rtl/engine/lll_engine.sv}
set abc_load_ff 6.0
set clock_gate_min_flops 4

# Views
set engine_dir build/lll_engine
set macro_lefs [list $engine_dir/lll_engine.lef]
foreach corner {slow typ fast} {
  set macro_libs($corner) [list $engine_dir/lll_engine_$corner.lib]
}
set flow_sdc constraints/flagtail_flow.sdc
set test_mode_ports {test_mode}

# Floorplan
# The outline and the partition array are derived in the implementation notes.
set edge_margin 30.24
set channel_width 29.76
set spine_height 151.20
set north_strip_height 60.48
set north_inset 3.78
set macro_halo 4.8

# Partition of each array position
set engine_slots {
  u_eng0 north_west
  u_eng1 north_east
  u_eng2 south_west
  u_eng3 south_east
}

# Pins
set pin_track 0.42
set stream_pin_pitch 0.84
set north_pin_pitch 2.88
set north_groups {
  axi_write {s_axil_awvalid s_axil_awready s_axil_awaddr s_axil_awprot s_axil_wvalid s_axil_wready
             s_axil_wdata s_axil_wstrb s_axil_bvalid s_axil_bready s_axil_bresp}
  axi_read  {s_axil_arvalid s_axil_arready s_axil_araddr s_axil_arprot s_axil_rvalid s_axil_rready
             s_axil_rdata s_axil_rresp}
  test      {test_mode scan_en scan_in scan_out}
}
set west_pins {rin_valid rin_ready rin_last rin_data}
set east_pins {det_valid det_ready det_last det_status det_data}
set center_pins {reg_clk reg_rst_n clk rst_n}

# Power grid
# The top has no supply pins. Its rails are fed at the five taps of each, which sign-off takes as
# power sources.
set grid_check_args {-dont_require_terminals}
set tm1_width 4.0
set tm1_spacing 4.0
set tm1_pitch 75.6
set tm1_offset 20.0
set tm2_width 5.0
set tm2_spacing 5.0
set tm2_pitch 75.6
set edge_strap_width 8.0

# Placement
set place_density 0.55
# The partitions fill 95% of the core, so the bound is on the whole core and not on the top's own cells.
set max_utilization 99
