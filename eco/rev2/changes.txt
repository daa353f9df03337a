# Points where the revised netlist differs from release 1.1's, and its registers that
# have no partner there
differs s_axi_bresp[1]
differs s_axi_rresp[1]
differs u_axi.s_axi_rdata[0]$_DFFE_PP_:data
differs u_axi.s_axi_rdata[1]$_DFFE_PP_:data
new u_axi.read_error$_DFFE_PP_
new u_axi.write_error$_DFFE_PP_
