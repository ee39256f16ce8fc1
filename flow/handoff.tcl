# Hand-off SDC of one mode (MODE) of a routed level, written to OUT_DIR

set mode $::env(MODE)
source flow/open.tcl

read_db $build_dir/final.odb

# Sign-off's extraction at both timing corners (SPEF_slow, SPEF_fast)
# The port budgets count from the register nearest the mean clock arrival, which is chosen here on
# the same parasitics as at sign-off and written out by name.
foreach corner $corner_names {
  read_spef -corner $corner $::env(SPEF_$corner)
}
set ::clock_tree_built 1
read_constraints constraints/${top}_${mode}.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(OUT_DIR)/${top}_${mode}.sdc
