# Abstract of the routed partition: its LEF, or the Liberty of one corner (VIEW is lef, slow, typ or fast)
# Only one corner is loaded, because a session with several writes the slow corner's delays into every view.

set view $::env(VIEW)
if {$view ne "lef"} {
  set ::env(CORNERS) $view
} else {
  set ::env(CORNERS) slow
}
source flow/open.tcl

read_db $build_dir/final.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef
} else {
  read_spef $build_dir/final.spef
  set ::clock_tree_built 1
  read_constraints $abstract_sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${top}_$view -cell_name $top $build_dir/${top}_$view.lib
}
