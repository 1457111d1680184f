# SCAN PORTS
lassign $budget(scan) clock delay
set_input_delay {*}[at_mean_arrival $clock] -max $delay [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival $clock] -max $delay [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports {scan_out[*]}]
