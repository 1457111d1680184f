# AXI4-LITE
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
lassign $budget(cfg) clock delay
set_input_delay {*}[at_mean_arrival $clock] -max $delay $axi_inputs
set_input_delay {*}[at_mean_arrival $clock] -min 0.0 $axi_inputs
set_output_delay {*}[at_mean_arrival $clock] -max $delay $axi_outputs
set_output_delay {*}[at_mean_arrival $clock] -min 0.0 $axi_outputs
