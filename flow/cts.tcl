# Clock tree, then setup and hold repair on propagated clocks

source flow/open.tcl

read_db $build_dir/place.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints $flow_sdc
set_dont_use $dont_use
estimate_parasitics -placement

# Clock-path slew
# The tree builder sizes its buffers to the loads it sees, but its H-tree segments of
# cts_buffer_distance, the wires from the SRAM column's branch points and the gated trees' roots,
# which sit in the middle of their sinks, leave loads well over the SDC's 0.200 ns at slow. Each clock
# net with a load over the target gets a stronger driver: a buffer grows one size, and a net that the
# largest buffer cannot drive, or that a clock gate drives, gets a repeater halfway to each group of
# slow loads (grouped by the quadrant they lie in, seen from the driver). The target leaves room for
# routed parasitics.
set clock_slew_target 0.170
set clock_slew_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc clock_slew_misses {target} {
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

proc repair_clock_slew {target {passes 3}} {
  set sizes $::clock_slew_sizes
  set largest [lindex $sizes end]
  set inserted 0
  set resized 0

  # Clock ports
  # The tree's root stands in the middle of its sinks, and the wire from the pin gets a driver at the pin.
  estimate_parasitics -placement
  set sources {}
  foreach clock [all_clocks] {
    lappend sources {*}[get_property $clock sources]
  }
  foreach source $sources {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    set loads {}
    set worst 0.0
    foreach iterm [[$bterm getNet] getITerms] {
      set pin [get_pins [$iterm getName]]
      lappend loads $pin
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $target} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set buffer [insert_buffer -net [get_nets [[$bterm getNet] getName]] -load_pins $loads \
      -buffer_cell $largest -buffer_name clock_slew -net_name clock_slew -location $location]
    [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
    incr inserted
  }
  detailed_placement {*}$::legalize_args

  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set misses [clock_slew_misses $target]
    puts [format "Clock slew pass %d: %d nets over %.3f ns" $pass [llength $misses] $target]
    if {![llength $misses]} break
    foreach miss $misses {
      lassign $miss net inst slew slow
      set index [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$index >= 0 && $index < [llength $sizes] - 1} {
        replace_cell [$inst getName] [lindex $sizes [expr {$index + 1}]]
        incr resized
        continue
      }

      # Repeaters halfway to each quadrant's slow loads
      # A clock gate gets the smallest size, whose input it can drive.
      set repeater $largest
      if {$index < 0} {
        set repeater [lindex $sizes 0]
      }
      lassign [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] x0 y0
      array unset groups
      foreach iterm $slow {
        lassign [lmap value [[$iterm getInst] getLocation] {ord::dbu_to_microns $value}] x y
        lappend groups([expr {$x >= $x0}][expr {$y >= $y0}]) [list $iterm $x $y]
      }
      foreach key [array names groups] {
        set loads {}
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $groups($key) {
          lassign $entry iterm x y
          lappend loads [get_pins [$iterm getName]]
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $loads]
        set location [list [expr {($x0 + $sum_x / $count) / 2}] [expr {($y0 + $sum_y / $count) / 2}]]
        # A net with one load can stop the resizer on stale parasitics (EST-0104), so it gets a second try.
        set command [list insert_buffer -net [get_nets [$net getName]] -load_pins $loads -buffer_cell $repeater \
          -buffer_name clock_slew -net_name clock_slew -location $location]
        if {[catch $command buffer]} {
          estimate_parasitics -placement
          set buffer [eval $command]
        }
        [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
        incr inserted
      }
    }
    detailed_placement {*}$::legalize_args
  }
  estimate_parasitics -placement
  set left [clock_slew_misses $target]
  puts "Clock slew repair: $inserted repeaters, $resized buffers resized, [llength $left] nets still over"
  foreach miss [lrange [lsort -real -decreasing -index 2 $left] 0 9] {
    lassign $miss net inst slew
    puts [format "  %.3f ns on %s, driven by %s (%s)" $slew [$net getName] [$inst getName] [[$inst getMaster] getName]]
  }
}

# Clock tree
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at most 8 sinks. The tree gets
# no non-default rule, since repair after the tree can stop on one (ODB-0445).
if {[llength [info procs before_clock_tree]]} {
  before_clock_tree
  estimate_parasitics -placement
}
if {![info exists cts_args]} {
  set cts_args -repair_clock_nets
}
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none \
  {*}$cts_args
set_propagated_clock [all_clocks]
repair_clock_slew $clock_slew_target
if {[llength [info procs after_clock_tree]]} {
  after_clock_tree
}
repair_clock_slew $clock_slew_target
detailed_placement {*}$legalize_args

# Port budgets on the built tree
# The SDC is read again so that the port delays count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report $build_dir/cts_clock.rpt
report_clock_skew > $report
report_clock_latency >> $report

# Setup, then hold at the fast corner
# Sizing alone follows hold repair, since hold buffers on shared nets can slow long paths.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization $max_utilization
if {[remove_rebuffer_chains]} {
  estimate_parasitics -placement
  # The chains went with their nets' buffering, so the electrical repair runs again first.
  repair_design -slew_margin 20 -cap_margin 20
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap" -max_utilization $max_utilization
}
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -sequence "sizeup,swap" -max_utilization $max_utilization
split_channel_nets $channel_buffer $macro_halo
detailed_placement {*}$legalize_args
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
set report $build_dir/cts_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout slew cap} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

write_db $build_dir/cts.odb
