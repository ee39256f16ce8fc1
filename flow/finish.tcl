# Final database, DEF and netlist of a routed level, its parasitics and the final timing reports

source flow/open.tcl

read_db $build_dir/eco.odb
global_connect
check_placement -verbose

# Nets that share an instance's name, if the ECO left any
source flow/net_names.tcl
puts "Nets renamed apart from instances: [rename_nets_apart]"

# Written before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build_dir/final.spef
read_corner_spef $build_dir/final.spef

# Timing on the extracted layout
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set report $build_dir/final_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout slew cap} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
