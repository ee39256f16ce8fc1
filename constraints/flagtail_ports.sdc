# flagtail port budgets, shared by every mode

source /opt/signoff/sdc.tcl

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# R stream, west edge
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 3.4 [get_ports {rin_valid rin_data* rin_last}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {rin_valid rin_data* rin_last}]
set_output_delay {*}$core_outside -max 3.4 [get_ports rin_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports rin_ready]

# Detector stream, east edge
set_input_delay {*}$core_outside -max 3.0 [get_ports det_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports det_ready]
set_output_delay {*}$core_outside -max 3.0 [get_ports {det_valid det_data* det_status* det_last}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {det_valid det_data* det_status* det_last}]

# AXI4-Lite, register clock
set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_awprot* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
                           s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_arprot* s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready
                            s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set register_outside [at_mean_arrival reg_clk]
set_input_delay {*}$register_outside -max 7.5 $axi_inputs
set_input_delay {*}$register_outside -min 0.0 $axi_inputs
set_output_delay {*}$register_outside -max 7.5 $axi_outputs
set_output_delay {*}$register_outside -min 0.0 $axi_outputs

# Test ports
set_input_delay {*}$core_outside -max 3.5 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$core_outside -max 3.5 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
