# Floorplan: outline, macros, pins, clock gate test enables and scan flops

source flow/open.tcl

read_verilog $build_dir/synth.v
link_design $top
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Buffers from synthesis
# ABC buffers for its own load model, and placement repairs the nets on real wires.
set synth_buffers {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property [get_lib_cells -of_objects $inst] is_buffer]} {
    lappend synth_buffers $inst
  }
}
puts "Removing [llength $synth_buffers] buffers from synthesis"
if {[llength $synth_buffers]} {
  remove_buffers {*}$synth_buffers
}

# Outline, macros and pins
source flow/${level}_floorplan.tcl

# Clock gate test enables
# Synthesis ties SCE low. Here it joins the level's test mode, the OR of its test_mode ports,
# so that scan opens every gate.
set block [ord::get_db_block]
set port_nets {}
foreach port $test_mode_ports {
  lappend port_nets [[$block findBTerm $port] getNet]
}
if {[llength $port_nets] == 1} {
  set test_net [lindex $port_nets 0]
} else {
  set found {}
  foreach term [[lindex $port_nets 0] getITerms] {
    set inst [$term getInst]
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} {
        lappend inputs [$other getNet]
      }
    }
    if {[lsort $inputs] eq [lsort $port_nets] && [string match sg13g2_or2_* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one OR of $test_mode_ports, found [llength $found]"
  }
  foreach term [[lindex $found 0] getITerms] {
    if {[$term isOutputSignal]} {
      set test_net [$term getNet]
    }
  }
}

set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set pin [$inst findITerm SCE]
  set tie [$pin getNet]
  $pin disconnect
  $pin connect $test_net
  incr gates
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
  }
}
puts "Joined $gates clock gates to [$test_net getName]"

# Scan flops
# Swapped before the power grid is built, since scan_replace fails on a block with a grid.
scan_replace

# Rows around macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Tie cells
repair_tie_fanout -separation 5.0 [lindex [get_lib_pins */[join $tie_low /]] 0]
repair_tie_fanout -separation 5.0 [lindex [get_lib_pins */[join $tie_high /]] 0]

report_design_area
write_db $build_dir/floorplan.odb
