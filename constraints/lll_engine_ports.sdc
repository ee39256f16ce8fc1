# lll_engine port budgets, shared by every mode

source /opt/signoff/sdc.tcl

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Link ports
# Each input is registered once behind the OR of its two copies, and each output register drives
# both copies, so 4.0 ns of the cycle stays inside for the route to the far edge.
set link_inputs {}
set link_outputs {}
foreach edge {north south} {
  lappend link_inputs {*}[get_ports "${edge}_ld_valid ${edge}_ld_data* ${edge}_ld_close ${edge}_ld_close_last
                                     ${edge}_cfg_* ${edge}_ul_credit ${edge}_bist_*"]
  lappend link_outputs {*}[get_ports "${edge}_ld_bank_free ${edge}_ul_valid ${edge}_ul_data* ${edge}_ul_status*
                                      ${edge}_ul_slot_last ${edge}_st_*"]
}
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3.5 $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max 3.5 $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# Test ports
set test_inputs [get_ports {north_test_mode south_test_mode north_scan_en south_scan_en north_scan_in* south_scan_in*}]
set test_outputs [get_ports {north_scan_out* south_scan_out*}]
set_input_delay {*}$outside -max 3.5 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 3.5 $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs
