# SDF of one level's final netlist and parasitics at one corner, for the BIST bench

source flow/config.tcl
set level $::env(LEVEL)
source flow/$level.tcl
set corner $::env(CORNER)

# Timing views
# At the top the partitions are cells of their abstract. Their own SDF times them inside.
read_liberty $cell_lib($corner)
read_liberty $sram_lib($corner)
if {$level eq "flagtail"} {
  foreach lib $macro_libs($corner) {
    read_liberty $lib
  }
}

read_verilog $::env(NETLIST)
link_design $top
read_spef $::env(PARASITICS)

# Drivers of the ports, as in the level's port constraints
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# A net without parasitics would get a wire delay of 0, so every loaded driver must have them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $report]} {
  error "cannot read the parasitic annotation report"
}
set loaded 0
foreach line [split $report \n] {
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$name eq "" || ![llength $pin]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "NULL" && [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr loaded
    puts "no parasitics: $name"
  }
}
if {$loaded} {
  error "$loaded loaded drivers have no parasitics"
}

write_sdf -no_timestamp -no_version -digits 4 $::env(SDF)
puts "SDF $::env(SDF) written for $top at $corner"
