# Final database, DEF and netlist of a routed level, its parasitics and the final timing reports

source flow/open.tcl

read_db $build_dir/eco.odb
global_connect
check_placement -verbose

# Nets that share an instance's name
# SPEF writes an internal node as net:index, and OpenSTA reads that as a pin of the instance of the same
# name, so such a net loses its parasitics (STA-1652). The tree's balancing buffers give their output
# nets their own names.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL"} {
    append new_name _
  }
  $net rename $new_name
  incr renamed
}
puts "Nets renamed apart from instances: $renamed"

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
