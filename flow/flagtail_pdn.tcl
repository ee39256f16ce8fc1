# flagtail grid: Metal1 rails and TopMetal1 straps for the top's own cells. TopMetal2 follows
# pdngen (flagtail_straps.tcl).

set block [ord::get_db_block]
set core [$block getCoreArea]

# The top's TopMetal1 pairs stand in line with the straps of the west partitions, VSS first as
# there, so that a jumper's footprint meets no strap of the other rail in the west column.
set west_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lll_engine" && ($west_x eq {} || [lindex [$inst getLocation] 0] < $west_x)} {
    set west_x [lindex [$inst getLocation] 0]
  }
}
set first_pin {}
foreach pin [[[[ord::get_db] findMaster lll_engine] findMTerm VSS] getMPins] {
  foreach box [$pin getGeometry] {
    if {[[$box getTechLayer] getName] eq "TopMetal1" && ($first_pin eq {} || [$box xMin] < $first_pin)} {
      set first_pin [$box xMin]
    }
  }
}
set tm1_offset [expr {fmod([ord::dbu_to_microns [expr {$west_x + $first_pin - [$core xMin]}]], $tm1_pitch)}]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset \
  -spacing $tm1_spacing -starts_with GROUND
add_pdn_connect -grid top -layers {Metal1 TopMetal1}

# Tie cells
# They are made after the floorplan's regions, beside their loads. Global placement keeps cells of
# no group out of every region, so they join the group of the region they stand in.
join_regions
