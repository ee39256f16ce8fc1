# Global routing, antenna diodes, fill, then detailed routing

source flow/open.tcl

read_db $build_dir/cts.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use

if {[llength [info procs before_global_route]]} {
  before_global_route
}

# Global routing
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
# Overflow that global routing cannot remove is left to detailed routing, whose violations sign-off
# then counts, so that every level reaches a GDS. The report lists each overflowing cell.
global_route -congestion_iterations 30 -congestion_report_file $build_dir/route_congestion.rpt \
  -allow_congestion -verbose

# No repair on global-route parasitics
# repair_design alone ran for over ten minutes on the partition's 63,000 nets without finishing, so
# the clock-tree stage's repair stands, and the timing below is reported only.
estimate_parasitics -global_routing
set report $build_dir/route_global_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout slew cap} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_db $build_dir/global_route.odb

# Antennas
# Diodes and jumpers, each round rerouting the nets it touched. The margin of 30% leaves room for
# detailed routing, which laid 35 nets over the ratio after a margin of 10%.
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_placement -verbose

# Fill, detailed routing and antenna rounds
route_in_detail $build_dir/route_drc.rpt $build_dir/route_antenna.rpt 3

write_db $build_dir/route.odb
