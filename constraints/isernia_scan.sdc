# scan ports, sourced after the port budgets of a mode
# Chains 0 to 6 shift on clk and chain 7 on ring_clk.
set_input_delay {*}$core_arrival -max 4000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_arrival -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$ring_arrival -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_arrival -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {scan_out[7]}]
