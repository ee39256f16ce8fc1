# Placement repair: electrical rules, then setup at the slow corner, then final legalization

source flow/open.tcl

read_db $build_dir/scan.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints $flow_sdc
set_dont_use $dont_use
estimate_parasitics -placement

# Port and macro output buffers
if {[info exists port_buffer_cell]} {
  buffer_ports -buffer_cell $port_buffer_cell
}
if {[info exists macro_output_buffer]} {
  buffer_macro_outputs $macro_output_buffer
}

# Electrical repair
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 5.0 [lindex [get_lib_pins */[join $tie_low /]] 0]
repair_tie_fanout -separation 5.0 [lindex [get_lib_pins */[join $tie_high /]] 0]
share_tie_cells [list [lindex $tie_low 0] [lindex $tie_high 0]] $tie_share_distance $tie_share_loads
split_channel_nets $channel_buffer $macro_halo
detailed_placement {*}$legalize_args
estimate_parasitics -placement

# Timing repair
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization $max_utilization

# Buffer strings from repair
if {[remove_rebuffer_chains]} {
  estimate_parasitics -placement
  # The chains went with their nets' buffering, so the electrical repair runs again first.
  repair_design -slew_margin 20 -cap_margin 20
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap" -max_utilization $max_utilization
}
split_channel_nets $channel_buffer $macro_halo
detailed_placement {*}$legalize_args
optimize_mirroring
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net {*}$grid_check_args -error_file $build_dir/place_$net.rpt
}

# Reports
estimate_parasitics -placement
set report $build_dir/place_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout slew cap} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

write_db $build_dir/place.odb
