# flagtail grid: Metal1 rails and TopMetal1 straps for the top's own cells, a TopMetal2 mesh fed at
# the edges, and the partitions joined by their TopMetal1 pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_height [ord::dbu_to_microns [$core dy]]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset -spacing $tm1_spacing

# Edge straps
# The five taps of each rail land on these. VDD and VSS run side by side with the 5 um space that
# the kit asks of TopMetal2 wider than 5 um, VDD nearest the edge. A strap given one net alone
# lands off its offset, so each pair is laid by one command.
set edge_space 5.0
set edge_pair [expr {2 * $edge_strap_width + $edge_space}]
add_pdn_stripe -grid top -layer TopMetal2 -width $edge_strap_width -spacing $edge_space -offset 1.0 \
  -pitch $core_height -number_of_straps 1 -starts_with POWER
add_pdn_stripe -grid top -layer TopMetal2 -width $edge_strap_width -spacing $edge_space \
  -offset [expr {$core_height - 1.0 - $edge_pair}] -pitch $core_height -number_of_straps 1 -starts_with GROUND

# TopMetal2 mesh between the edge straps
# Its pairs stop a space short of the north edge straps, since pdngen would otherwise lay one
# across them.
set mesh_start [expr {1.0 + $edge_pair + $tm2_spacing}]
set mesh_end [expr {$core_height - 1.0 - $edge_pair - $tm2_spacing}]
set mesh_pairs [expr {int(($mesh_end - $mesh_start - 2 * $tm2_width - $tm2_spacing) / $tm2_pitch) + 1}]
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset $mesh_start \
  -spacing $tm2_spacing -number_of_straps $mesh_pairs

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions
# Their supply pins are vertical TopMetal1 straps, joined here wherever a TopMetal2 strap crosses.
define_pdn_grid -name engines -macro -cells lll_engine -grid_over_boundary
add_pdn_connect -grid engines -layers {TopMetal1 TopMetal2}

# Tie cells
# They are made after the floorplan's regions, beside their loads. Global placement keeps cells of
# no group out of every region, so they join the group of the region they stand in.
join_regions
