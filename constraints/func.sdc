set core_period 12.5
set ring_period 50.0
set test_mode_value 0
set scan_en_value 0
source [file join [file dirname [info script]] common.sdc]

# SCAN PORTS
# Both get the image and phase streams' budgets of their chain's clock, so
# that every port keeps a delay in every mode, and are then taken out of
# setup timing. With scan_en held low every scan flop takes its D input, so
# no value at scan_in reaches a register, and scan_out is sampled only in
# shift and capture. Timed, each chain's end flops counted as port registers
# wherever the stitching had put them in the clock tree. scan_in keeps its
# hold check, because a scan input with no check at all is an unconstrained
# endpoint.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference -max 5.0 $core_scan_inputs
set_input_delay {*}$core_reference -min 0.0 $core_scan_inputs
set_output_delay {*}$core_reference -max 6.25 $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_reference -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_reference -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_reference -max 6.25 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_reference -min 0.0 [get_ports {scan_out[7]}]
set_false_path -setup -from $core_scan_inputs
set_false_path -setup -from [get_ports {scan_in[7]}]
set_false_path -to $core_scan_outputs
set_false_path -to [get_ports {scan_out[7]}]
