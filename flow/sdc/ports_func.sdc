source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# camera
set_input_delay {*}$core -max 3.8 [get_ports {cam_data[*] cam_valid cam_sof cam_eol}]
set_input_delay {*}$core -min 0.0 [get_ports {cam_data[*] cam_valid cam_sof cam_eol}]
set_output_delay {*}$core -max 3.8 [get_ports cam_ready]
set_output_delay {*}$core -min 0.0 [get_ports cam_ready]

# mirror and status
set_output_delay {*}$core -max 3.4 [get_ports {mir_* sts_*}]
set_output_delay {*}$core -min 0.0 [get_ports {mir_* sts_*}]

# ring
set_input_delay {*}$ring -max 20.0 [get_ports {ring_in_*}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_*}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_out_*}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_*}]

# resets
set_input_delay {*}$core -max 3.8 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring -max 3.8 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0.0 [get_ports ring_rst_n]

# test
set_input_delay {*}$core -max 3.8 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$ring -max 3.8 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$core -max 3.4 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$ring -max 3.4 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[8]}]
