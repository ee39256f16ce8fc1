# Global routing, antenna diodes, fill, then detailed routing

source flow/open.tcl

read_db $build_dir/cts.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_wire_parasitics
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
# Overflow stops the run here, since detailed routing would leave its violations to sign-off.
global_route -congestion_iterations 30 -congestion_report_file $build_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
proc report_route_timing {report} {
  report_worst_slack -max > $report
  report_tns -max >> $report
  report_worst_slack -min >> $report
  report_tns -min >> $report
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout slew cap} -digits 3 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
}
report_route_timing $build_dir/route_global_before.rpt

# Repair on global-route parasitics
# Design rules first (buffers only where a net breaks the slew or capacitance limit), then sizing and
# pin swaps, followed by legalization, and the router then routes again only the nets that changed.
# With buffering for setup here (route-8), the rows along the SRAMs' pin edges had no room left:
# legalization moved cells up to 322 um and then failed on two of the bank's registers. On the release
# run of 0f3721e, sizing alone went from -0.56 to -1.49 ns once the changed nets were routed again: 73
# sequencer pins were already over the slew limit, and the sized loads and rerouted nets put one buffer
# at 0.52 pF. A round leaves rules broken where its reroute lengthens a net, so rounds repeat until the
# rules hold and setup is met, at most three.
proc route_repair_round {round} {
  set start [clock seconds]
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10 -max_utilization $::max_utilization
  repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap" -repair_tns 100 \
    -max_utilization $::max_utilization
  detailed_placement {*}$::legalize_args
  global_route -end_incremental -congestion_report_file $::build_dir/route_congestion.rpt
  estimate_parasitics -global_routing
  set slack [worst_slack -max]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "Repair round %d on global-route parasitics: setup %.3f ns, %d slew and %d capacitance violations, %d s" \
    $round $slack $slew $cap [expr {[clock seconds] - $start}]]
  return [expr {$slew == 0 && $cap == 0 && $slack >= 0.0}]
}
for {set round 1} {$round <= 3} {incr round} {
  if {[route_repair_round $round]} break
}

set report $build_dir/route_global_timing.rpt
report_route_timing $report
write_db $build_dir/global_route.odb

# Antennas
# Diodes and jumpers, each round rerouting the nets it touched. The margin of 30% leaves room for
# detailed routing, which laid 35 nets over the ratio after a margin of 10%.
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_placement -verbose

# Fill, detailed routing and antenna rounds
route_in_detail $build_dir/route_drc.rpt $build_dir/route_antenna.rpt 3

write_db $build_dir/route.odb
