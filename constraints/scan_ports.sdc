# SCAN PORTS
# The chains are stitched by the flow, so these ports get a plain budget of a fifth of the core
# period in every mode. In the functional modes scan_en is held at 0 and only the scan-in pin
# loads of the first flops are seen.
set scan_budget [expr {0.2 * [get_property [get_clocks core_clk] period]}]
set scan_outside [at_mean_arrival core_clk]
set_input_delay {*}$scan_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]
