# Power grid

source flow/open.tcl

read_db $build_dir/floorplan.odb

# Supply nets
# The SRAM's array and periphery supplies both join VDD.
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/${level}_pdn.tcl
pdngen
if {[file exists flow/${level}_straps.tcl]} {
  source flow/${level}_straps.tcl
}

# Grid continuity
# Cells are checked after placement, when every one stands on a row.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning {*}$grid_check_args -error_file $build_dir/pdn_$net.rpt
}

write_db $build_dir/pdn.odb
