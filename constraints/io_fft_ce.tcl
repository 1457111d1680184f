# FFT, CHANNEL ESTIMATOR AND SLOT TIMER
set core_inputs [get_ports {ce_prior_ready ce_upd_valid ce_upd_data[*] ce_upd_chain ce_upd_state[*] ce_upd_index[*] sym_strobe}]
set core_outputs [get_ports {fft_valid fft_chain fft_sym_start fft_data[*] ce_prior_valid ce_prior_data[*] ce_prior_chain ce_prior_state[*] ce_prior_index[*] ce_upd_ready}]
lassign $budget(core) clock delay
set_input_delay {*}[at_mean_arrival $clock] -max $delay $core_inputs
set_input_delay {*}[at_mean_arrival $clock] -min 0.0 $core_inputs
set_output_delay {*}[at_mean_arrival $clock] -max $delay $core_outputs
set_output_delay {*}[at_mean_arrival $clock] -min 0.0 $core_outputs
