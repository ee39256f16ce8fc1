# Kit views and tool settings shared by both levels

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir $kit/sg13g2_stdcell
set sram_dir $kit/sg13g2_sram
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist

set tech_lef $cell_dir/lef/sg13g2_tech.lef
set cell_lef $cell_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_master.lef

# Corners
# The SRAM has no -40 C view, so its -55 C view stands in at the fast corner.
set corner_names {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corner_names $::env(CORNERS)
}
set cell_lib(slow) $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typ) $cell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_lib(slow) $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
set sram_lib(typ) $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib
set sram_lib(fast) $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib

# Cells that mapping and repair must not pick
# Clock gates come only from clockgate, and the bus holder serves no logic.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

set clock_gate_cell sg13g2_slgcp_1

# Synthesis delay target (ps)
# ABC maps one unit at a time and takes its inputs as arriving at the clock edge, so a target near
# the period let it fold adders that start late in the cycle back into ripple carries.
set abc_target_ps 4500
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
# One tie cell serves up to 8 loads (the kit's fanout limit) in each 20 um square.
set tie_share_distance 20.0
set tie_share_loads 8
set port_driver sg13g2_buf_4
# Buffer that takes a net's loads in one channel of a macro column (split_channel_nets)
set channel_buffer sg13g2_buf_2
set site CoreSite

# Legalization
# Extra arguments of every detailed_placement after global placement; a level may widen the
# displacement.
set legalize_args {}

# Clock tree
# Liberty's fanout limit of 8 also holds the leaf clusters to 8 sinks. With leaf clusters of 60 um,
# buffers 100 um apart and sg13g2_buf_4 in the list, clock pins saw 280 ps at the typical corner;
# with the settings below, on the same placement, 225 ps (sign-off's limit is 150 ps).
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 40
set cts_buffer_distance 60
set hold_margin 0.05

# Capacitance scale of each corner
# Sign-off scales its extraction by these, so the flow's estimates and its own extraction do too.
# Read at one scale, the slow corner lost 0.3 ns at sign-off on the top's merge-stage select paths
# (route-2).
set corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# ECO on the routed layout
set eco_setup_margin 0.1

# Routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set diode_cell sg13g2_antennanp
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Global-route capacity kept back on each layer. Metal2 carries the cells' pin access, so the
# detailed router needs most room there.
set route_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Threads
set threads 8
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}
