# FRONT-END INGRESS
set fe_inputs [get_ports {fe0_valid fe0_data[*] fe1_valid fe1_data[*]}]
lassign $budget(fe) clock delay
set_input_delay {*}[at_mean_arrival $clock] -max $delay $fe_inputs
set_input_delay {*}[at_mean_arrival $clock] -min 0.0 $fe_inputs
