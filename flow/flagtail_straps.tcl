# flagtail TopMetal2: edge and spine straps, north-south straps over the partitions, TopMetal1 jumpers
#
# pdngen lays a stripe only in its layer's preferred direction, and TopMetal2 runs east-west, so the
# whole TopMetal2 level is drawn here after pdngen. Each partition TopMetal1 strap gets a TopMetal2
# strap of its own rail right above it, joined along its whole length, which runs on to the edge
# straps and to the spine straps. Where such a strap meets a strap of the other rail first, it stops
# a space short and a TopMetal1 jumper in the top's own area passes under that strap.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set core [$block getCoreArea]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# TopVia2 arrays, filling a rectangle where both metals overlap
# Arrays of equal size share one via definition.
proc add_top_vias {wire x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set cut [dbu 0.9]
  set space [dbu 1.06]
  set enclosure [dbu 0.6]
  set pitch [expr {$cut + $space}]
  set cols [expr {($x1 - $x0 - 2 * $enclosure + $space) / $pitch}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure + $space) / $pitch}]
  if {$cols < 1 || $rows < 1} {
    error "no room for a TopVia2 in ($x0 $y0) ($x1 $y1)"
  }
  set x [expr {($x0 + $x1) / 2}]
  set y_start [expr {($y0 + $y1) / 2 - ($rows * $pitch - $space) / 2}]
  while {$rows > 0} {
    set chunk [expr {min($rows, 64)}]
    set name "strap_via_${cols}x${chunk}"
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      set params [odb::dbViaParams]
      $params setCutLayer [$tech findLayer TopVia2]
      $params setBottomLayer [$tech findLayer TopMetal1]
      $params setTopLayer [$tech findLayer TopMetal2]
      $params setXCutSize $cut
      $params setYCutSize $cut
      $params setXCutSpacing $space
      $params setYCutSpacing $space
      $params setXBottomEnclosure $enclosure
      $params setYBottomEnclosure $enclosure
      $params setXTopEnclosure $enclosure
      $params setYTopEnclosure $enclosure
      $params setNumCutRows $chunk
      $params setNumCutCols $cols
      set via [odb::dbVia_create $block $name]
      $via setViaGenerateRule [$tech findViaGenerateRule viaTop2Array]
      $via setViaParams $params
    }
    set height [expr {$chunk * $pitch - $space}]
    odb::dbSBox_create $wire $via $x [expr {$y_start + $height / 2}] STRIPE
    set y_start [expr {$y_start + $chunk * $pitch}]
    set rows [expr {$rows - $chunk}]
  }
}

foreach net {VDD VSS} {
  set wire($net) [odb::dbSWire_create [$block findNet $net] ROUTED]
}

# Partition rows
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lll_engine"} {
    lappend partitions $inst
  }
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set north_top [$core yMin]
set south_bottom [$core yMax]
set spine_top [$core yMax]
set spine_bottom [$core yMin]
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    set north_top [expr {max($north_top, [$box yMax])}]
    set spine_top [expr {min($spine_top, [$box yMin])}]
  } else {
    set south_bottom [expr {min($south_bottom, [$box yMin])}]
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}

# East-west straps
# Each list entry is a net and its lower and upper edge. Between a partition row and the first
# strap stand the gap, the jumpers' via zone and the TopMetal2 space. A rail's share of an edge
# or of the spine is laid as straps of at most tm2_max_width, the widest TopMetal2 without slits.
set space [dbu $tm2_space]
set reach [dbu [expr {$strap_gap + $strap_via_zone + $tm2_space}]]
set max_width [dbu $tm2_max_width]
set straps {}

# Straps of one net filling a band from y0 to y1
proc strap_group {net y0 y1} {
  set space [dbu $::tm2_space]
  set count [expr {int(ceil(double($y1 - $y0 + $space) / ([dbu $::tm2_max_width] + $space)))}]
  set width [expr {($y1 - $y0 - ($count - 1) * $space) / $count}]
  set group {}
  for {set index 0} {$index < $count} {incr index} {
    set low [expr {$y0 + $index * ($width + $space)}]
    lappend group [list $net $low [expr {$low + $width}]]
  }
  return $group
}

# North edge: VDD outside, VSS inside
set top_edge [expr {[$core yMax] - [dbu 1.0]}]
set share [expr {($top_edge - $north_top - $reach - $space) / 2}]
lappend straps {*}[strap_group VDD [expr {$top_edge - $share}] $top_edge]
lappend straps {*}[strap_group VSS [expr {$top_edge - 2 * $share - $space}] [expr {$top_edge - $share - $space}]]
set north_share [ord::dbu_to_microns $share]

# South edge: VSS outside, VDD inside
set bottom_edge [expr {[$core yMin] + [dbu 1.0]}]
set share [expr {($south_bottom - $reach - $bottom_edge - $space) / 2}]
lappend straps {*}[strap_group VSS $bottom_edge [expr {$bottom_edge + $share}]]
lappend straps {*}[strap_group VDD [expr {$bottom_edge + $share + $space}] [expr {$bottom_edge + 2 * $share + $space}]]
set south_share [ord::dbu_to_microns $share]

# Spine: VDD under the north row, VSS over the south row
set share [expr {($spine_top - $spine_bottom - 2 * $reach - $space) / 2}]
lappend straps {*}[strap_group VDD [expr {$spine_top - $reach - $share}] [expr {$spine_top - $reach}]]
lappend straps {*}[strap_group VSS [expr {$spine_bottom + $reach}] [expr {$spine_bottom + $reach + $share}]]
set spine_share [ord::dbu_to_microns $share]
set straps [lsort -integer -index 1 $straps]

set strap_x0 [expr {[$core xMin] + [dbu 1.0]}]
set strap_x1 [expr {[$core xMax] - [dbu 1.0]}]
foreach strap $straps {
  lassign $strap net y0 y1
  odb::dbSBox_create $wire($net) $top_metal2 $strap_x0 $y0 $strap_x1 $y1 STRIPE
}

# The top's own TopMetal1 straps join the east-west straps of their rail
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    if {$swire eq $wire($net)} continue
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal1} continue
      foreach strap $straps {
        lassign $strap strap_net y0 y1
        if {$strap_net ne $net} continue
        set low [expr {max($y0, [$box yMin])}]
        set high [expr {min($y1, [$box yMax])}]
        if {$high - $low >= [dbu 2.1]} {
          add_top_vias $wire($net) [$box xMin] $low [$box xMax] $high
        }
      }
    }
  }
}

# First strap met from a row edge going up (direction 1) or down (-1), and the first of one net
proc next_strap {straps edge direction {net {}}} {
  set found {}
  foreach strap $straps {
    lassign $strap strap_net y0 y1
    if {$net ne {} && $strap_net ne $net} continue
    if {$direction > 0 && $y0 >= $edge && ($found eq {} || $y0 < [lindex $found 1])} {
      set found $strap
    }
    if {$direction < 0 && $y1 <= $edge && ($found eq {} || $y1 > [lindex $found 2])} {
      set found $strap
    }
  }
  if {$found eq {}} {
    error "no strap beyond [ord::dbu_to_microns $edge] um"
  }
  return $found
}

# Far edge of the run of straps of one net that starts at a strap, going up (1) or down (-1)
proc group_edge {straps strap direction} {
  set sorted [lsort -integer -index 1 $straps]
  set index [lsearch -exact $sorted $strap]
  set net [lindex $strap 0]
  while {[lindex $sorted [expr {$index + $direction}] 0] eq $net} {
    incr index $direction
  }
  return [lindex $sorted $index [expr {$direction > 0 ? 2 : 1}]]
}

# Supply taps
# Each rail's taps stand on its outermost strap, VDD and VSS side by side at the same x. The IR
# solver takes a source only at vias inside its box, and a plain strap has none between its
# crossings, so each tap gets a TopVia2 array down to a TopMetal1 pad.
set die [$block getDieArea]
set taps {}
foreach {edge fractions} $supply_taps {
  set sorted [lsort -integer -index 1 $straps]
  if {$edge eq "north"} {
    set outer [lindex $sorted end]
    set inner [lindex [lsearch -all -inline -index 0 $sorted [expr {[lindex $outer 0] eq "VDD" ? "VSS" : "VDD"}]] end]
  } else {
    set outer [lindex $sorted 0]
    set inner [lindex [lsearch -all -inline -index 0 $sorted [expr {[lindex $outer 0] eq "VDD" ? "VSS" : "VDD"}]] 0]
  }
  foreach fraction $fractions {
    set x [expr {[$die xMin] + round([expr $fraction] * [$die dx])}]
    foreach strap [list $outer $inner] {
      lappend taps [list [lindex $strap 0] $x [expr {([lindex $strap 1] + [lindex $strap 2]) / 2}] $strap]
    }
  }
}

# The top's TopMetal1 straps, which pads and jumpers keep 2 um from
set clearance [dbu 2.0]
foreach net {VDD VSS} {
  set top_straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal1} continue
      lappend top_straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
# A TopMetal1 shape gives way to the top's straps, on its narrower side. It keeps clear of the
# straps of its own rail as well, since a partial overlap leaves notches under TM1.b and a second
# via array over the first one's cuts (TV2.a, TV2.b on route-4). Returns its new x range.
proc clear_of_top_straps {net x0 y0 x1 y1} {
  foreach box [concat $::top_straps(VDD) $::top_straps(VSS)] {
    lassign $box x0_other y0_other x1_other y1_other
    if {$y0_other >= $y1 + $::clearance || $y1_other <= $y0 - $::clearance} continue
    if {$x0_other >= $x1 + $::clearance || $x1_other <= $x0 - $::clearance} continue
    if {$x0_other - $x0 >= $x1 - $x1_other} {
      set x1 [expr {$x0_other - $::clearance}]
    } else {
      set x0 [expr {$x1_other + $::clearance}]
    }
  }
  return [list $x0 $x1]
}

# Tap pads
# Where a TopMetal1 strap of the tap's own rail crosses the tap's box, its vias to the edge strap
# serve, and the tap gets no pad.
set half [dbu [expr {$tap_pad / 2.0}]]
foreach tap $taps {
  lassign $tap net x y
  set crossed 0
  foreach box $top_straps($net) {
    lassign $box x0_strap y0_strap x1_strap y1_strap
    if {$x0_strap < $x + $half && $x1_strap > $x - $half && $y0_strap < $y + $half && $y1_strap > $y - $half} {
      set crossed 1
    }
  }
  if {$crossed} continue
  lassign [clear_of_top_straps $net [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] x0 x1
  odb::dbSBox_create $wire($net) $top_metal1 $x0 [expr {$y - $half}] $x1 [expr {$y + $half}] STRIPE
  add_top_vias $wire($net) $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]
  # Jumpers give way to the pad
  lappend top_straps($net) [list $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]]
}

# North-south straps and jumpers
# A partition strap's TopMetal2 grows away from its pair partner, so that the pair keeps the 5 um
# that TM2.bR asks between wide lines.
set gap [dbu $strap_gap]
set zone [dbu $strap_via_zone]
set strap_width [dbu $ns_strap_width]
set jumpers 0
set ns_straps 0
foreach inst $partitions {
  lassign [$inst getLocation] origin_x origin_y
  set pins {}
  foreach net {VDD VSS} {
    foreach pin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach box [$pin getGeometry] {
        if {[$box getTechLayer] ne $top_metal1} continue
        if {[$box yMax] - [$box yMin] < [[$inst getMaster] getHeight] / 2} continue
        lappend pins [list $net [expr {$origin_x + [$box xMin]}] [expr {$origin_x + [$box xMax]}] \
          [expr {$origin_y + [$box yMin]}] [expr {$origin_y + [$box yMax]}]]
      }
    }
  }
  foreach pin $pins {
    lassign $pin net x0 x1 y0 y1
    set partner {}
    foreach other $pins {
      if {[lindex $other 0] eq $net} continue
      if {$partner eq {} || abs([lindex $other 1] - $x0) < abs([lindex $partner 1] - $x0)} {
        set partner $other
      }
    }
    set overlap [expr {($space - ([lindex $partner 1] > $x0 ? [lindex $partner 1] - $x1 : $x0 - [lindex $partner 2])) / 2}]
    if {[lindex $partner 1] > $x0} {
      set strap_x1 [expr {$x1 - $overlap}]
      set strap_x0 [expr {$strap_x1 - $strap_width}]
    } else {
      set strap_x0 [expr {$x0 + $overlap}]
      set strap_x1 [expr {$strap_x0 + $strap_width}]
    }
    set low $y0
    set high $y1
    foreach direction {1 -1} {
      set edge [expr {$direction > 0 ? $y1 : $y0}]
      set first [next_strap $straps $edge $direction]
      lassign $first first_net first_y0 first_y1
      if {$first_net eq $net} {
        set far [group_edge $straps $first $direction]
        if {$direction > 0} { set high $far } else { set low $far }
        continue
      }
      set own [next_strap $straps $edge $direction $net]
      lassign $own - own_y0 own_y1
      # Beyond the jumper the strap crosses every strap of its rail's group
      set far [group_edge $straps $own $direction]
      if {$direction > 0} {
        odb::dbSBox_create $wire($net) $top_metal2 $strap_x0 $own_y0 $strap_x1 $far STRIPE
      } else {
        odb::dbSBox_create $wire($net) $top_metal2 $strap_x0 $far $strap_x1 $own_y1 STRIPE
      }
      if {$direction > 0} {
        set high [expr {$first_y0 - $space}]
        set stub [list [expr {$edge + $gap}] $high]
        set landing [list $own_y0 [expr {$own_y0 + $zone}]]
      } else {
        set low [expr {$first_y1 + $space}]
        set stub [list $low [expr {$edge - $gap}]]
        set landing [list [expr {$own_y1 - $zone}] $own_y1]
      }
      set jumper_x0 [expr {$strap_x0 + [dbu 1.0]}]
      set jumper_x1 [expr {$strap_x1 - [dbu 1.0]}]
      set jumper_y0 [expr {min([lindex $stub 0], [lindex $landing 0])}]
      set jumper_y1 [expr {max([lindex $stub 1], [lindex $landing 1])}]
      lassign [clear_of_top_straps $net $jumper_x0 $jumper_y0 $jumper_x1 $jumper_y1] jumper_x0 jumper_x1
      odb::dbSBox_create $wire($net) $top_metal1 $jumper_x0 $jumper_y0 $jumper_x1 $jumper_y1 STRIPE
      add_top_vias $wire($net) $jumper_x0 [lindex $stub 0] $jumper_x1 [lindex $stub 1]
      add_top_vias $wire($net) $jumper_x0 [lindex $landing 0] $jumper_x1 [lindex $landing 1]
      incr jumpers
    }
    odb::dbSBox_create $wire($net) $top_metal2 $strap_x0 $low $strap_x1 $high STRIPE
    add_top_vias $wire($net) [expr {max($x0, $strap_x0)}] $y0 [expr {min($x1, $strap_x1)}] $y1
    incr ns_straps
  }
}
# Jumpers keep clear of the top's TopMetal1 straps of the other rail
set conflicts 0
foreach net {VDD VSS} other {VSS VDD} {
  foreach jumper [$wire($net) getWires] {
    if {[$jumper isVia] || [$jumper getTechLayer] ne $top_metal1} continue
    foreach swire [[$block findNet $other] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $top_metal1} continue
        if {[$box xMin] < [$jumper xMax] + $clearance && [$box xMax] > [$jumper xMin] - $clearance &&
            [$box yMin] < [$jumper yMax] + $clearance && [$box yMax] > [$jumper yMin] - $clearance} {
          incr conflicts
        }
      }
    }
  }
}
puts [format "TopMetal2: %d east-west straps (%.2f, %.2f and %.2f um a rail at the north edge, south edge and spine), %d north-south straps, %d jumpers" \
  [llength $straps] $north_share $south_share $spine_share $ns_straps $jumpers]
foreach tap $taps {
  puts [format "Supply tap %s at (%.2f, %.2f)" [lindex $tap 0] [ord::dbu_to_microns [lindex $tap 1]] [ord::dbu_to_microns [lindex $tap 2]]]
}
if {$conflicts} {
  error "$conflicts jumpers within [ord::dbu_to_microns $clearance] um of the other rail's TopMetal1"
}
