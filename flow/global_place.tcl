# Global placement at the real clock, then a first legal placement for the supply and constraint checks

source flow/open.tcl

read_db $build_dir/pdn.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints $flow_sdc
set_dont_use $dont_use

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
if {[llength [info procs after_global_placement]]} {
  after_global_placement
}
detailed_placement
check_placement

# Supply of every cell
foreach net {VDD VSS} {
  check_power_grid -net $net {*}$grid_check_args -error_file $build_dir/global_place_$net.rpt
}

# Endpoints without a constraint
# Scan inputs of flops stay open until the chains are stitched and are not counted.
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints > $build_dir/global_place_unconstrained.rpt
set unconstrained 0
set handle [open $build_dir/global_place_unconstrained.rpt]
foreach line [split [read $handle] \n] {
  set pin_name [string trim $line]
  if {![string match "  *" $line] || $pin_name eq ""} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {$pin eq "" || [[sta::sta_to_db_pin $pin] getNet] ne "NULL"} {
    incr unconstrained
  }
}
close $handle
puts "Unconstrained endpoints with a net: $unconstrained"
if {$unconstrained} {
  error "$unconstrained unconstrained endpoints, listed in $build_dir/global_place_unconstrained.rpt"
}

report_worst_slack -max
report_tns -max
write_db $build_dir/global_place.odb
