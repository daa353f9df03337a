# Outputs of the patch: spare flip-flops with the domain and the port that each drives, and
# register pins that the patch drives in place of their old nets
flop write_error write_error_next clk_axi s_axi_bresp[1]
flop read_error read_error_next clk_axi s_axi_rresp[1]
pin rdata0_fixed u_axi.s_axi_rdata[0]$_DFFE_PP_ D
pin rdata1_fixed u_axi.s_axi_rdata[1]$_DFFE_PP_ D
