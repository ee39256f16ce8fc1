# Timing and electrical repair on the routed layout, with its extracted parasitics

source flow/open.tcl

read_db $build_dir/route.odb
source flow/net_names.tcl
puts "Nets renamed apart from instances: [rename_nets_apart]"
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# Parasitics
proc read_extracted_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $spef
  read_corner_spef $spef
}
read_extracted_parasitics $build_dir/eco.spef

proc report_eco_timing {report} {
  report_worst_slack -max > $report
  report_tns -max >> $report
  report_worst_slack -min >> $report
  report_tns -min >> $report
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout slew cap} -digits 3 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
report_eco_timing $build_dir/eco_before.rpt

# Channel middles
# Where the level opens them (eco_open_channels), the repair's buffers may also stand in the blocked
# middle of the SRAM channels. On route-8 the rows along the macros' pin edges had no room left for
# them, and the ECO's legalization failed on 106 of its buffers beside the R banks (DPL-0036).
if {[info exists eco_open_channels] && $eco_open_channels} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
}

# Placement before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Global routes of the routed design
# Where the level keeps them (eco_keep_routes), the router is set up on the routed design (its
# global_route routes no net there, since every net has wiring) and then follows the repair in
# incremental mode: only the nets that the repair touches get new global routes, and every other
# net, the clock tree's among them, keeps the route stage's guides, which the database holds.
# Detailed routing then starts from scratch along them. The new routes are made without the other
# nets' use of the grid, which a new session's router does not count (eco-5: 1,346 nets rerouted,
# 3% of the grid in use). On the partition, eco-4 routed every net again from fresh global routes
# after a repair of 691 buffers, and the clock arrivals moved by up to 1 ns (setup -1.35 ns, hold
# -0.38 ns).
set keep_routes [expr {[info exists eco_keep_routes] && $eco_keep_routes}]
if {$keep_routes} {
  foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 30 -verbose
  global_route -start_incremental
}

# Repair
# Diodes go in first, where the routed wiring breaks the antenna ratio. Sign-off's extraction
# gives the long port nets some 15% more capacitance than the flow's, hence the margins.
remove_fillers

# Clock-path slew on the routed wiring
# The tree stage holds clock nets to 0.170 ns on placement estimates, which draw each net straight
# across the macros. Routed, a net whose ends lie on either side of a macro goes round it: on
# release-5's partition the leaf nets into the band-crossing buffers clock_band_17 and 18 ran some
# 900 um round the SRAM column between ends 450 um apart, and those buffers' inputs saw 0.265 and
# 0.247 ns at slow against the SDC's 0.200 ns; at the top, a trunk net from the north strip to the
# spine ran 3,100 um round u_eng0 (0.733 ns). Each clock net with a load over the target on the
# route stage's extraction gets repeaters evenly spaced along the path of its global-route guides,
# at most routed_clock_spacing apart, so that they stand where the wire runs and not over a macro.
# On release-5 the flow's extraction gave the same slews at those pins as sign-off's (0.265 and 0.247
# ns); the target leaves 15 ps for the nets that the ECO routes again.
set routed_clock_slew_target 0.185
set routed_clock_spacing 700.0

# Loads over the target of each clock net (the tree's nets and those that clock gates drive), as
# {net driver_inst worst_slew {slow_iterms}}
proc routed_clock_slew_misses {target} {
  set misses {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {[$net getSigType] ne "CLOCK" && ![string match *lgcp* [[$driver_inst getMaster] getName]]} continue
    set worst 0.0
    set slow {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getInst] eq $driver_inst} continue
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $target} {
        lappend slow $iterm
      }
    }
    if {$worst > $target} {
      lappend misses [list $net $driver_inst $worst $slow]
    }
  }
  return $misses
}

# Centre of an instance pin, in database units
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Path of a net's global-route guides from one point to another, as a list of points in database
# units: the two ends and, between them, the centre of the overlap of each pair of neighbouring boxes
# on the shortest chain of guide boxes that touch or overlap (any layer). Each leg then lies inside one
# box. Without guides, the straight pair of ends.
proc guide_path {net from to} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[lsearch -exact $boxes $rect] < 0} {
      lappend boxes $rect
    }
  }
  set count [llength $boxes]
  if {!$count} {
    return [list $from $to]
  }
  set centres [lmap rect $boxes {
    lassign $rect x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  }]
  # Box nearest to a point
  set ends {}
  foreach point [list $from $to] {
    lassign $point px py
    set best -1
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $boxes $i] x0 y0 x1 y1
      set gap [expr {max(0, $x0 - $px, $px - $x1) + max(0, $y0 - $py, $py - $y1)}]
      if {$best < 0 || $gap < $best_gap} {
        set best $i
        set best_gap $gap
      }
    }
    lappend ends $best
  }
  lassign $ends start goal
  # Shortest chain (Dijkstra on centre-to-centre distance)
  for {set i 0} {$i < $count} {incr i} {
    set distance($i) 1e30
    set previous($i) -1
    set done($i) 0
  }
  set distance($start) 0.0
  while 1 {
    set current -1
    for {set i 0} {$i < $count} {incr i} {
      if {!$done($i) && ($current < 0 || $distance($i) < $distance($current))} {
        set current $i
      }
    }
    if {$current < 0 || $distance($current) >= 1e30 || $current == $goal} break
    set done($current) 1
    lassign [lindex $boxes $current] ax0 ay0 ax1 ay1
    lassign [lindex $centres $current] acx acy
    for {set i 0} {$i < $count} {incr i} {
      if {$done($i)} continue
      lassign [lindex $boxes $i] bx0 by0 bx1 by1
      if {$bx0 > $ax1 || $ax0 > $bx1 || $by0 > $ay1 || $ay0 > $by1} continue
      lassign [lindex $centres $i] bcx bcy
      set through [expr {$distance($current) + abs($bcx - $acx) + abs($bcy - $acy)}]
      if {$through < $distance($i)} {
        set distance($i) $through
        set previous($i) $current
      }
    }
  }
  if {$distance($goal) >= 1e30} {
    return [list $from $to]
  }
  set chain {}
  for {set i $goal} {$i >= 0} {set i $previous($i)} {
    set chain [linsert $chain 0 $i]
  }
  set points [list $from]
  foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
    lassign [lindex $boxes $a] ax0 ay0 ax1 ay1
    lassign [lindex $boxes $b] bx0 by0 bx1 by1
    lappend points [list [expr {(max($ax0, $bx0) + min($ax1, $bx1)) / 2}] [expr {(max($ay0, $by0) + min($ay1, $by1)) / 2}]]
  }
  lappend points $to
  return $points
}

# Point at a distance along a path of points (Manhattan between neighbours)
proc path_point {points at} {
  set travelled 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length > 0 && $travelled + $length >= $at} {
      set fraction [expr {($at - $travelled) / double($length)}]
      return [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
    }
    set travelled [expr {$travelled + $length}]
  }
  return [lindex $points end]
}

proc path_length {points} {
  set total 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set total [expr {$total + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $total
}

# Nearest location (database units) of a cell of the given size whose box clears every macro and
# its halo. move_off_macros, which the legalization below applies to every new cell, would instead
# send a repeater in the channel between two partitions to a partition's far corner.
proc clear_of_macros {x y width height} {
  set halo [ord::microns_to_dbu $::macro_halo]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x + $width <= $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1} continue
      set options [list [list [expr {$x0 - $width}] $y] [list $x1 $y] [list $x [expr {$y0 - $height}]] [list $x $y1]]
      set best ""
      foreach option $options {
        set shift [expr {abs([lindex $option 0] - $x) + abs([lindex $option 1] - $y)}]
        if {$best eq "" || $shift < $best_shift} {
          set best $option
          set best_shift $shift
        }
      }
      lassign $best x y
      set moved 1
    }
    if {!$moved} break
  }
  return [list $x $y]
}

proc repair_routed_clock_slew {target spacing} {
  set master [lindex $::cts_buffers end]
  set misses [routed_clock_slew_misses $target]
  puts [format "Routed clock slew: %d nets over %.3f ns" [llength $misses] $target]
  set inserted 0
  foreach miss [lsort -real -decreasing -index 2 $misses] {
    lassign $miss net inst slew slow
    set driver [$net getFirstOutput]
    set origin [iterm_centre $driver]
    lassign $origin x0 y0
    # Slow loads grouped by the quadrant they lie in, seen from the driver; each group's path is
    # that to its slowest load
    array unset groups
    foreach iterm $slow {
      lassign [iterm_centre $iterm] x y
      lappend groups([expr {$x >= $x0}][expr {$y >= $y0}]) $iterm
    }
    foreach key [array names groups] {
      set worst ""
      set worst_slew 0.0
      foreach iterm $groups($key) {
        set load_slew [get_property [get_pins [$iterm getName]] slew_max]
        if {$worst eq "" || $load_slew > $worst_slew} {
          set worst $iterm
          set worst_slew $load_slew
        }
      }
      set points [guide_path $net $origin [iterm_centre $worst]]
      set length [path_length $points]
      set microns [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
      set segments [expr {max(2, int(ceil($microns / $spacing)))}]
      # The repeater nearest the loads goes in first, each further one drives the one before
      set loads [lmap iterm $groups($key) {get_pins [$iterm getName]}]
      set placed {}
      for {set index [expr {$segments - 1}]} {$index >= 1} {incr index -1} {
        lassign [path_point $points [expr {$length * $index / $segments}]] x y
        set cell [[ord::get_db] findMaster $master]
        lassign [clear_of_macros [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}] \
          [$cell getWidth] [$cell getHeight]] x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set command [list insert_buffer -net [get_nets [$net getName]] -load_pins $loads -buffer_cell $master \
          -buffer_name clock_route -net_name clock_route -location $location]
        if {[catch $command buffer]} {
          estimate_parasitics -placement
          set buffer [eval $command]
        }
        set db_buffer [sta::sta_to_db_inst $buffer]
        [[$db_buffer findITerm X] getNet] setSigType CLOCK
        set loads [list [get_pins [[$db_buffer findITerm A] getName]]]
        lappend placed [format "(%.0f, %.0f)" {*}$location]
        incr inserted
      }
      puts [format "  %s: %.3f ns at %d loads, routed path %.0f um, repeaters at %s" [$net getName] $slew \
        [llength $groups($key)] $microns [join $placed " "]]
    }
  }
  puts "Routed clock slew repair: $inserted repeaters"
}
repair_routed_clock_slew $routed_clock_slew_target $routed_clock_spacing

repair_antennas $diode_cell -ratio_margin 10
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap,buffer" -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

# Legalization of new and resized cells only
# New cells over a partition or macro first go to its edge, on the side of their nets. Every cell
# that the repair left alone is locked, so that the placement stays as routed.
proc legalize_new_cells {before} {
  set block [ord::get_db_block]
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  puts "New cells moved off macros: [move_off_macros $added $::macro_halo]"
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}$::legalize_args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new_cells $before

# Second electrical pass
# The nets that the repair made have no extracted parasitics (EST-0027), and a buffer that it stood
# over a partition drives its whole wire from one side once moved to the partition's edge. On
# route-4 such sg13g2_buf_1 cells drove up to 0.5 pF (3.2 ns of slew on scan_out[2]). With
# placement estimates for every net, the electrical repair runs again on the legalized placement.
# That pass buffers with small cells and no regard to timing: on the top's route-5 it put two
# sg13g2_buf_1 for fanout into the select tree of a merge stage (0.96 ns in one stage), and setup
# went from -0.31 ns before the ECO to -0.84 ns after it. Setup and hold are therefore repaired
# again on the same estimates before the last legalization. That setup repair only sizes and swaps:
# allowed to buffer on estimates, it strung 30 sg13g2_buf_1 in series on route-9's sequencer
# (rebuffer chains), and setup went from -0.84 ns on the estimates to -2.02 ns once routed.

# Clock drivers over the fanout limit
# The tree builder gives the root buffer of a bank's gated clock its sixteen branch buffers directly,
# against the kit's fanout limit of 8, and repair_design leaves clock nets alone. Each such buffer gets
# copies beside it, each taking the loads nearest in x. Antenna diodes count as no load.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster $::diode_cell]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $iterm]
      }
    }
    if {$driver eq "" || ![regexp {_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
    if {[llength $loads] > $limit} {
      lappend drivers [list $driver [lsort -integer -index 0 $loads]]
    }
  }
  set copies 0
  foreach entry $drivers {
    lassign $entry driver loads
    set inst [$driver getInst]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 1} {$group < $groups} {incr group} {
      set name clock_split_$copies
      incr copies
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      [$copy findITerm [[$driver getMTerm] getName]] connect $branch
      foreach load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $branch
      }
      $copy setLocation {*}[$inst getLocation]
      $copy setPlacementStatus PLACED
    }
  }
  global_connect
  return $copies
}
puts "Clock driver copies: [split_clock_fanout 8]"

estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap" -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
legalize_new_cells $before
check_placement -verbose

if {[llength [info procs before_global_route]]} {
  before_global_route
}

# Every net is routed again
# With eco_keep_routes, global routing reroutes only the changed nets, and detailed routing starts
# from scratch along the kept routes. Otherwise:
# Read back from the database, the router's wiring at off-grid macro and port pins stops a second
# detailed_route (DRT-1010), and with only the changed nets unrouted its first pass met 175,000
# violations against 2,500 from scratch. Incremental global routing of the changed nets, with the
# old routes of all others still counted, overflowed on the top (GRT-0232), so global routing starts
# from scratch too, with the route stage's settings.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr unrouted
}
puts "Wiring removed from $unrouted nets"
# On route-10 the incremental routing of 1,102 changed nets stopped at once on congestion (GRT-0232),
# and every net is then routed again from scratch, as without kept routes.
if {$keep_routes} {
  if {[catch {global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt -verbose} message]} {
    puts "Incremental global routing failed ($message), so every net is routed again"
    set keep_routes 0
  }
}
if {!$keep_routes} {
  foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 30 -congestion_report_file $build_dir/eco_congestion.rpt -verbose
}

# Fill, detailed routing and antenna rounds
# Up to six rounds: release-3's partition kept 3 nets over the ratio after three (33, 4, 3), and
# repair_antennas alone never cleared them (31, 5, 3, 3, 3, 3 on the restart). From the second round
# on, such nets get diodes beside their gates (flow/antenna.tcl).
source flow/antenna.tcl
route_with_diodes_beside $build_dir/eco_drc.rpt $build_dir/eco_antenna.rpt 6
check_placement -verbose

# Written before extraction, which drops the router's patches
write_db $build_dir/eco.odb

# Timing after the repair
read_extracted_parasitics $build_dir/eco.spef
report_eco_timing $build_dir/eco_after.rpt
