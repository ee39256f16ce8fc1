# Global routing with repair, antenna diodes, fill, then detailed routing

source flow/open.tcl

read_db $build_dir/cts.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# Global routing
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
# Overflow that global routing cannot remove is left to detailed routing, whose violations sign-off
# then counts, so that every level reaches a GDS. The report lists each overflowing cell.
global_route -congestion_iterations 100 -congestion_report_file $build_dir/route_congestion.rpt \
  -allow_congestion -verbose

# Repair on global-route parasitics
# The router follows the repair incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repair.rpt \
  -allow_congestion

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
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_placement -verbose

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# Detailed routing
detailed_route \
  -output_drc $build_dir/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
check_antennas -report_file $build_dir/route_antenna.rpt

write_db $build_dir/route.odb
