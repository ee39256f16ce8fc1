# flagtail outline, partitions and pins

# Outline
# It follows from the partition's size: two columns and the channel across, two rows, the spine
# and the north strip up.
set master [[ord::get_db] findMaster lll_engine]
set partition_width [ord::dbu_to_microns [$master getWidth]]
set partition_height [ord::dbu_to_microns [$master getHeight]]
set die_width [expr {2 * $side_margin + 2 * $partition_width + $channel_width}]
set die_height [expr {$edge_margin + 2 * $partition_height + $spine_height + $north_strip_height}]
# Rows reach into the side margins and under the south row of partitions. The tie cells of the
# partitions' far-side inputs stand there beside their pins, and so do repair buffers on the port
# nets that run down the margins. Placement regions keep every other cell out of them.
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $south_inset \
                [expr {$die_width - $core_inset}] [expr {$die_height - $north_inset}]]
source flow/tracks.tcl

set block [ord::get_db_block]

# Partition array
# All four stand in R0. The upper row meets the spine with its south edge and the lower row with
# its north edge, and the west and east columns are one channel apart.
set west_x $side_margin
set east_x [expr {$side_margin + $partition_width + $channel_width}]
set south_y $edge_margin
set north_y [expr {$edge_margin + $partition_height + $spine_height}]
set position(north_west) [list $west_x $north_y]
set position(north_east) [list $east_x $north_y]
set position(south_west) [list $west_x $south_y]
set position(south_east) [list $east_x $south_y]

set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lll_engine"} {
    lappend engines [$inst getName]
  }
}
if {[llength $engines] != 4} {
  error "expected 4 lll_engine, found [llength $engines]"
}
foreach {name slot} $engine_slots {
  set matches [lsearch -all -inline -glob $engines "*$name"]
  if {[llength $matches] != 1} {
    error "$name: [llength $matches] partitions match"
  }
  place_macro -macro_name [lindex $matches 0] -location $position($slot) -orientation R0
  [$block findInst [lindex $matches 0]] setPlacementStatus FIRM
}

# Channel between the columns
# Global placement keeps logic out of it (soft blockages), so that its rows stay free for the
# clock tree and for buffers on the nets that cross it.
set channel_x0 [expr {$west_x + $partition_width}]
foreach y0 [list $south_y $north_y] {
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $channel_x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $east_x] [ord::microns_to_dbu [expr {$y0 + $partition_height}]]]
  $blockage setSoft
}

# Regions
# The rest of the top's logic stays in the spine, the cells at the partitions' north pins in the
# north strip and those at their south pins in the band under them. Placement otherwise spread
# connected logic over both sides of the partitions, since it does not see that they block every
# signal layer, and the nets between the sides overflowed the channel at global routing.
set core_x0 $side_margin
set core_x1 [expr {$die_width - $side_margin}]
set strip_y0 [expr {$north_y + $partition_height + $macro_halo}]
set strip_y1 [expr {$die_height - $north_inset}]
set spine_y0 [expr {$south_y + $partition_height + $macro_halo}]
set spine_y1 [expr {$north_y - $macro_halo}]
set band_y0 $south_inset
set band_y1 [expr {$south_y - $macro_halo}]
# Global placement keeps cells of no group out of every region, so every cell joins one: the
# strip's modules the strip, and all others the spine. Tie cells join theirs by position
# (join_regions).
foreach {name y0 y1} [list strip $strip_y0 $strip_y1 spine $spine_y0 $spine_y1 band $band_y0 $band_y1] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $core_x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $core_x1] [ord::microns_to_dbu $y1]
  set group($name) [odb::dbGroup_create $region $name]
}
set members(strip) 0
set members(spine) 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [expr {[lsearch -exact $strip_modules [lindex [split [$inst getName] /] 0]] >= 0 ? "strip" : "spine"}]
  $group($name) addInst $inst
  incr members($name)
}
puts "Regions: $members(strip) cells in the strip, $members(spine) in the spine"

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Lists the bits of each port name in order
proc port_bits {block names} {
  set bits {}
  foreach name $names {
    set found {}
    foreach term [$block getBTerms] {
      if {[regexp "^${name}(\\\[\[0-9\]+\\\])?\$" [$term getName]]} {
        lappend found [$term getName]
      }
    }
    if {![llength $found]} {
      error "no port $name"
    }
    lappend bits {*}[lsort -dictionary $found]
  }
  return $bits
}

# Streams at the spine
# The R stream enters on the west edge and the detector stream leaves on the east edge, both
# centred on the spine.
set spine_middle [expr {$edge_margin + $partition_height + $spine_height / 2}]
foreach {side names x} [list west $west_pins 0.5 east $east_pins [expr {$die_width - 0.5}]] {
  set bits [port_bits $block $names]
  set y [expr {$spine_middle - $stream_pin_pitch * ([llength $bits] - 1) / 2.0}]
  foreach bit $bits {
    place_pin -pin_name $bit -layer Metal3 -location [list $x [snap $y $pin_track]] -pin_size {1.00 0.20} -force_to_die_boundary
    set y [expr {$y + $stream_pin_pitch}]
  }
}

# North edge
# Clocks and resets sit at the centre, over the channel. The AXI4-Lite pins stand over the west side
# margin and the test pins over the east one, so that their nets run down the margins to the spine,
# where the register bank and the test access port are placed. The channel, some 100 tracks wide,
# then carries only the clock and reset nets of the north partitions.
set track 0.48
set top_y [expr {$die_height - 0.5}]
set bits [port_bits $block $center_pins]
set x [expr {$die_width / 2 - $north_pin_pitch * ([llength $bits] - 1) / 2.0}]
foreach bit $bits {
  place_pin -pin_name $bit -layer Metal2 -location [list [snap $x $track] $top_y] -pin_size {0.20 1.00} -force_to_die_boundary
  set x [expr {$x + $north_pin_pitch}]
}
set axi_bits [port_bits $block [concat [dict get $north_groups axi_write] [dict get $north_groups axi_read]]]
set x [expr {($side_margin - $axi_pin_pitch * ([llength $axi_bits] - 1)) / 2}]
foreach bit $axi_bits {
  place_pin -pin_name $bit -layer Metal2 -location [list [snap $x $track] $top_y] -pin_size {0.20 1.00} -force_to_die_boundary
  set x [expr {$x + $axi_pin_pitch}]
}
set test_bits [port_bits $block [dict get $north_groups test]]
set x [expr {$die_width - ($side_margin + $north_pin_pitch * ([llength $test_bits] - 1)) / 2}]
foreach bit $test_bits {
  place_pin -pin_name $bit -layer Metal2 -location [list [snap $x $track] $top_y] -pin_size {0.20 1.00} -force_to_die_boundary
  set x [expr {$x + $north_pin_pitch}]
}
