# axi manager, north edge
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast
  axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]}]
set axi_outputs [get_ports {axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*]
  axi_rready axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*]
  axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]

set_input_delay {*}$core_clock -max 550 $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max 550 $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs
