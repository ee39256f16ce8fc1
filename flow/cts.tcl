# Clock tree, then setup and hold repair on propagated clocks

source flow/open.tcl

read_db $build_dir/place.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints $flow_sdc
set_dont_use $dont_use
estimate_parasitics -placement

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
if {[llength [info procs after_clock_tree]]} {
  after_clock_tree
}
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
