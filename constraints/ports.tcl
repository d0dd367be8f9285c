# TAPS
set tap_inputs [get_ports {tap_a_data[*] tap_a_type[*] tap_a_valid tap_b_data[*] tap_b_type[*] tap_b_valid}]
set tap_outputs [get_ports {tap_a_ready tap_b_ready}]

# EVENTS
set event_inputs [get_ports evt_ready]
set event_outputs [get_ports {evt_data[*] evt_valid}]

# AXI4-LITE
set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]

# RESETS
set reset_inputs [get_ports {core_rst_n tap_rst_n cfg_rst_n}]

# TEST
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
