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
