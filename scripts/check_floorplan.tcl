# Holds a placed database (ODB) of one level (LEVEL) to its floorplan, scan and routing targets.
# Run as: LEVEL=lll_engine ODB=build/lll_engine/place.odb openroad -exit -no_init scripts/check_floorplan.tcl

set level $::env(LEVEL)
set odb_file $::env(ODB)
source flow/config.tcl
source flow/$level.tcl

read_db $odb_file
set block [ord::get_db_block]
set failures 0

# Targets of the specification
if {$level eq "lll_engine"} {
  set target_utilization 52.0
  set pin_sides {north_* north south_* south clk north rst_n north}
  set center_pins {clk rst_n}
} else {
  set max_channel 30.0
  set aspect_ratio 1.5
  set pin_sides {rin_* west det_* east s_axil_* north test_mode north scan_* north clk north reg_clk north
                 rst_n north reg_rst_n north}
  set center_pins {clk reg_clk rst_n reg_rst_n}
}
set center_tolerance 20.0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [[$block getTech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# Keep-outs: no standard cell inside a macro's halo
set keepout_halo $macro_halo
set halo_dbu [ord::microns_to_dbu [expr {$keepout_halo - 0.01}]]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo_dbu && [$macro_box xMin] - $halo_dbu < [$box xMax] &&
        [$box yMin] < [$macro_box yMax] + $halo_dbu && [$macro_box yMin] - $halo_dbu < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$inst getName] lies within $keepout_halo um of [$macro getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells lie inside macro keep-outs"
}

# Utilization: cells and macros over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match {*fill*} [$master getName]] && ![string match {*decap*} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
if {[info exists target_utilization] && $utilization > $target_utilization} {
  fail [format "utilization %.1f%% is above the target of %.1f%%" $utilization $target_utilization]
}

# Pins: side, layer and placement
set top_layer_number [[[$block getTech] findLayer Metal5] getRoutingLevel]
proc pin_box {term} {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [$box getTechLayer]]
    }
  }
  return {}
}
proc side_of {x y} {
  global die_width die_height
  if {$y >= $die_height - 1.0} { return north }
  if {$y <= 1.0} { return south }
  if {$x <= 1.0} { return west }
  if {$x >= $die_width - 1.0} { return east }
  return inside
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set shape [pin_box $term]
  if {![llength $shape]} {
    fail "pin $name is not placed"
    continue
  }
  lassign $shape x y layer
  set pin_x($name) $x
  set pin_side($name) [side_of $x $y]
  if {[$layer getRoutingLevel] > $top_layer_number} {
    fail "pin $name is on [$layer getName], above Metal5"
  }
  set expected ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {$expected eq ""} {
    fail "pin $name has no side in the floorplan"
  } elseif {$pin_side($name) ne $expected} {
    fail "pin $name is on the $pin_side($name) edge, not the $expected"
  }
}
foreach name $center_pins {
  if {[info exists pin_x($name)] && abs($pin_x($name) - $die_width / 2) > $center_tolerance} {
    fail "pin $name is [format %.1f [expr {$pin_x($name) - $die_width / 2}]] um from the middle of the edge"
  }
}
foreach name [array names pin_side] {
  if {[string match north_* $name]} {
    set twin south_[string range $name 6 end]
    if {![info exists pin_x($twin)]} {
      fail "pin $name has no twin $twin"
    } elseif {abs($pin_x($name) - $pin_x($twin)) > 0.001} {
      fail "pins $name and $twin are not at the same x"
    }
  }
}

# Macro orientation and arrangement
if {$level eq "lll_engine"} {
  # Four SRAMs on the west edge in two facing pairs: the upper macro of a pair in R0 (pins down),
  # the lower one in MX (pins up), so both pin edges face the channel between them.
  if {[llength $macros] != 4} {
    fail "[llength $macros] macros, not 4"
  }
  set by_height [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
  foreach {lower upper} $by_height {
    if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} {
      fail "pair [$lower getName] ([$lower getOrient]) and [$upper getName] ([$upper getOrient]) do not face each other"
    }
    set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    if {abs($gap - $pair_channel) > 1.0} {
      fail [format "channel of %.1f um between [$lower getName] and [$upper getName], not %.1f" $gap $pair_channel]
    }
  }
  foreach inst $macros {
    if {[[$inst getBBox] xMin] - [$core xMin] > [ord::microns_to_dbu 1.0]} {
      fail "macro [$inst getName] is not on the west edge of the core"
    }
  }
} else {
  # Four partitions in R0 in a 2x2 array around the spine, at most 30 um apart across the channel
  set slots {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "lll_engine"} continue
    if {[$inst getOrient] ne "R0"} {
      fail "partition [$inst getName] stands in [$inst getOrient], not R0"
    }
    set box [$inst getBBox]
    set column [expr {[$box xMax] <= [$die xMax] / 2 ? "west" : "east"}]
    set row [expr {[$box yMax] <= [$die yMax] / 2 ? "south" : "north"}]
    dict set slots ${row}_$column [$inst getName]
    set edge(${row}_$column) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  foreach {name slot} $engine_slots {
    if {![dict exists $slots $slot] || ![string match *$name [dict get $slots $slot]]} {
      fail "$name is not the $slot partition"
    }
  }
  foreach row {north south} {
    if {[info exists edge(${row}_west)] && [info exists edge(${row}_east)]} {
      set channel [expr {[lindex $edge(${row}_east) 0] - [lindex $edge(${row}_west) 2]}]
      if {$channel > $max_channel} {
        fail [format "channel of %.1f um between the $row partitions" $channel]
      }
    }
  }
  set ratio [expr {$die_width / $die_height}]
  puts [format "outline %.1f x %.1f um, %.3f:1" $die_width $die_height $ratio]
  if {abs($ratio - $aspect_ratio) > 0.02 * $aspect_ratio} {
    fail [format "outline ratio %.3f is not 1.5:1" $ratio]
  }
}

# Scan: every flop is a scan flop
set plain_flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_flops
  }
}
puts "scan flops $scan_flops, plain flops $plain_flops"
if {$plain_flops} {
  fail "$plain_flops flops have no scan twin"
}

# Routing layers
if {$signal_layers ne "Metal2-Metal5" || $clock_layers ne "Metal2-Metal5"} {
  fail "the flow routes signals on $signal_layers and clocks on $clock_layers, not within Metal1 to Metal5"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
