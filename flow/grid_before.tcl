# flagtail: the route-2 power grid redrawn on a finished layout, for the IR map before the grid fixes

source flow/open.tcl

read_db $::env(GRID_IN)

# Present grid out
# Every special wire of both rails goes, the Metal1 rails and via stacks too, and pdngen draws them
# again with the route-2 settings. Signal wiring and placement stay as they are, so sign-off's
# power on this database is the finished layout's.
set block [ord::get_db_block]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
set_voltage_domain -name CORE -power VDD -ground VSS

# Route-2 settings
# TopMetal1 as today but 20 um from the core's edge, 5 um TopMetal2 pairs at the TopMetal1 pitch,
# and 8 um edge straps.
set core [$block getCoreArea]
set core_height [ord::dbu_to_microns [$core dy]]
set tm1_offset 20.0
set tm2_width 5.0
set tm2_spacing 5.0
set tm2_pitch 75.6
set edge_strap_width 8.0

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset -spacing $tm1_spacing

# Edge straps, VDD nearest the edge on both sides
set edge_space 5.0
set edge_pair [expr {2 * $edge_strap_width + $edge_space}]
add_pdn_stripe -grid top -layer TopMetal2 -width $edge_strap_width -spacing $edge_space -offset 1.0 \
  -pitch $core_height -number_of_straps 1 -starts_with POWER
add_pdn_stripe -grid top -layer TopMetal2 -width $edge_strap_width -spacing $edge_space \
  -offset [expr {$core_height - 1.0 - $edge_pair}] -pitch $core_height -number_of_straps 1 -starts_with GROUND

# TopMetal2 mesh between the edge straps, east-west over the partitions
set mesh_start [expr {1.0 + $edge_pair + $tm2_spacing}]
set mesh_end [expr {$core_height - 1.0 - $edge_pair - $tm2_spacing}]
set mesh_pairs [expr {int(($mesh_end - $mesh_start - 2 * $tm2_width - $tm2_spacing) / $tm2_pitch) + 1}]
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset $mesh_start \
  -spacing $tm2_spacing -number_of_straps $mesh_pairs

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions, joined only where a TopMetal2 strap crosses their TopMetal1 pins
define_pdn_grid -name engines -macro -cells lll_engine -grid_over_boundary
add_pdn_connect -grid engines -layers {TopMetal1 TopMetal2}

pdngen

# Taps
# Sign-off's sources in signoff/flagtail_grid_before.toml: today's x, on the middle of each rail's
# edge strap.
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set die [$block getDieArea]
foreach net {VDD VSS} {
  set north($net) {}
  set south($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal2 || [$box getDX] < [$box getDY]} continue
      set middle [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$north($net) eq {} || $middle > $north($net)} { set north($net) $middle }
      if {$south($net) eq {} || $middle < $south($net)} { set south($net) $middle }
    }
  }
}
foreach {edge fractions} $supply_taps {
  foreach fraction $fractions {
    set x [ord::dbu_to_microns [expr {[$die xMin] + round([expr $fraction] * [$die dx])}]]
    foreach net {VDD VSS} {
      puts [format "Supply tap %s at (%.2f, %.2f)" $net $x [set ${edge}($net)]]
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net {*}$grid_check_args
}

write_db $::env(GRID_OUT)
