# Inputs of the patch as functions of the release 1.1 netlist's registers and ports
rst             ~reg('u_rst_axi.u_sync.q')
do_write        (reg('u_axi.aw_held') | (port('s_axi_awvalid') & reg('u_axi.s_axi_awready'))) & (reg('u_axi.w_held') | (port('s_axi_wvalid') & reg('u_axi.s_axi_wready')))
write_index[0]  write_index(0)
write_index[1]  write_index(1)
write_index[2]  write_index(2)
write_index[3]  write_index(3)
write_zero_9_8  equal([write_index(9), write_index(8)], 0)
write_zero_7_4  equal([write_index(k) for k in range(4, 8)], 0)
write_error     new('write_error')
ar_take         port('s_axi_arvalid') & reg('u_axi.s_axi_arready')
read_index[0]   read_index(0)
read_index[1]   read_index(1)
read_index[2]   read_index(2)
read_index[3]   read_index(3)
read_zero_9_8   equal([read_index(9), read_index(8)], 0)
read_zero_7_4   equal([read_index(k) for k in range(4, 8)], 0)
read_id         equal([read_index(k) for k in range(10)], 0)
read_error      new('read_error')
rdata0_next     pin('u_axi.s_axi_rdata[0]$_DFFE_PP_', 'D')
rdata1_next     pin('u_axi.s_axi_rdata[1]$_DFFE_PP_', 'D')

# Word index of the write (held or at the pins) and of the read
function write_index(k) = (reg('u_axi.aw_held') & reg('u_axi.aw_index_held[%d]' % k)) | (~reg('u_axi.aw_held') & port('s_axi_awaddr[%d]' % (k + 2)))
function read_index(k) = port('s_axi_araddr[%d]' % (k + 2))
