# every port on the tester, 4 ns
set tester_inputs [get_ports {scan_in[*] scan_en scan_mode rst_n presetn
  lkp_valid lkp_sa[*] lkp_len[*] lkp_tag[*] db_valid db_sa[*] ctx_ready
  axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]
  apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set tester_outputs [get_ports {scan_out[*] lkp_ready db_ready
  ctx_valid ctx_tag[*] ctx_sa[*] ctx_status[*] ctx_data[*]
  axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready
  axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*]
  axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready
  apb_prdata[*] apb_pready apb_pslverr apb_irq}]

set_input_delay {*}$core_clock -max 4000 $tester_inputs
set_input_delay {*}$core_clock -min 0 $tester_inputs
set_output_delay {*}$core_clock -max 4000 $tester_outputs
set_output_delay {*}$core_clock -min 0 $tester_outputs

# tap pins keep their own clock
set tap_inputs [get_ports {jtag_tms jtag_tdi}]
set tap_outputs [get_ports jtag_tdo]

set_input_delay {*}$tap_clock -max 4000 $tap_inputs
set_input_delay {*}$tap_clock -min 0 $tap_inputs
set_output_delay {*}$tap_clock -max 4000 $tap_outputs
set_output_delay {*}$tap_clock -min 0 $tap_outputs
