# Signals that release 2.2's change reads from release 2.1's routed top, written over the
# RTL's registers R(), the ports P() and earlier lines W(), for flow/eco/signatures.py
core_rst_n=R('u_core_reset.stage2_n')
cfg_rst_n=R('u_config_reset.stage2_n')

# hand-off phase without its resets: phase_known and tick == tick_seen
phase=R('u_csr.phase_known') & ~(R('u_csr.tick') ^ R('u_csr.tick_seen'))

# read side
read_take=P('csr_arvalid') & R('u_csr.u_slave.arready_q')
read_irq_status=P('csr_araddr[2]') & P('csr_araddr[3]') & ~P('csr_araddr[4]') & ~P('csr_araddr[5]') & ~P('csr_araddr[6]') & ~P('csr_araddr[7]') & ~P('csr_araddr[8]') & ~P('csr_araddr[9]') & ~P('csr_araddr[10]') & ~P('csr_araddr[11]')
read_irq_enable=~P('csr_araddr[2]') & ~P('csr_araddr[3]') & P('csr_araddr[4]') & ~P('csr_araddr[5]') & ~P('csr_araddr[6]') & ~P('csr_araddr[7]') & ~P('csr_araddr[8]') & ~P('csr_araddr[9]') & ~P('csr_araddr[10]') & ~P('csr_araddr[11]')

# write side
part write_en=(R('u_csr.u_slave.address_held') | (P('csr_awvalid') & R('u_csr.u_slave.awready_q'))) & (R('u_csr.u_slave.data_held') | (P('csr_wvalid') & R('u_csr.u_slave.wready_q')))
part write_strobe_0=(R('u_csr.u_slave.data_held') & R('u_csr.u_slave.strobe_q[0]')) | (~R('u_csr.u_slave.data_held') & P('csr_wstrb[0]'))
part write_index_3=((R('u_csr.u_slave.address_held') & R('u_csr.u_slave.address_q[0]')) | (~R('u_csr.u_slave.address_held') & P('csr_awaddr[2]'))) & ((R('u_csr.u_slave.address_held') & R('u_csr.u_slave.address_q[1]')) | (~R('u_csr.u_slave.address_held') & P('csr_awaddr[3]'))) & ~((R('u_csr.u_slave.address_held') & R('u_csr.u_slave.address_q[2]')) | (~R('u_csr.u_slave.address_held') & P('csr_awaddr[4]'))) & ~((R('u_csr.u_slave.address_held') & R('u_csr.u_slave.address_q[3]')) | (~R('u_csr.u_slave.address_held') & P('csr_awaddr[5]'))) & ~((R('u_csr.u_slave.address_held') & R('u_csr.u_slave.address_q[4]')) | (~R('u_csr.u_slave.address_held') & P('csr_awaddr[6]'))) & ~((R('u_csr.u_slave.address_held') & R('u_csr.u_slave.address_q[5]')) | (~R('u_csr.u_slave.address_held') & P('csr_awaddr[7]'))) & ~((R('u_csr.u_slave.address_held') & R('u_csr.u_slave.address_q[6]')) | (~R('u_csr.u_slave.address_held') & P('csr_awaddr[8]'))) & ~((R('u_csr.u_slave.address_held') & R('u_csr.u_slave.address_q[7]')) | (~R('u_csr.u_slave.address_held') & P('csr_awaddr[9]'))) & ~((R('u_csr.u_slave.address_held') & R('u_csr.u_slave.address_q[8]')) | (~R('u_csr.u_slave.address_held') & P('csr_awaddr[10]'))) & ~((R('u_csr.u_slave.address_held') & R('u_csr.u_slave.address_q[9]')) | (~R('u_csr.u_slave.address_held') & P('csr_awaddr[11]')))
part write_index_4=~((R('u_csr.u_slave.address_held') & R('u_csr.u_slave.address_q[0]')) | (~R('u_csr.u_slave.address_held') & P('csr_awaddr[2]'))) & ~((R('u_csr.u_slave.address_held') & R('u_csr.u_slave.address_q[1]')) | (~R('u_csr.u_slave.address_held') & P('csr_awaddr[3]'))) & ((R('u_csr.u_slave.address_held') & R('u_csr.u_slave.address_q[2]')) | (~R('u_csr.u_slave.address_held') & P('csr_awaddr[4]'))) & ~((R('u_csr.u_slave.address_held') & R('u_csr.u_slave.address_q[3]')) | (~R('u_csr.u_slave.address_held') & P('csr_awaddr[5]'))) & ~((R('u_csr.u_slave.address_held') & R('u_csr.u_slave.address_q[4]')) | (~R('u_csr.u_slave.address_held') & P('csr_awaddr[6]'))) & ~((R('u_csr.u_slave.address_held') & R('u_csr.u_slave.address_q[5]')) | (~R('u_csr.u_slave.address_held') & P('csr_awaddr[7]'))) & ~((R('u_csr.u_slave.address_held') & R('u_csr.u_slave.address_q[6]')) | (~R('u_csr.u_slave.address_held') & P('csr_awaddr[8]'))) & ~((R('u_csr.u_slave.address_held') & R('u_csr.u_slave.address_q[7]')) | (~R('u_csr.u_slave.address_held') & P('csr_awaddr[9]'))) & ~((R('u_csr.u_slave.address_held') & R('u_csr.u_slave.address_q[8]')) | (~R('u_csr.u_slave.address_held') & P('csr_awaddr[10]'))) & ~((R('u_csr.u_slave.address_held') & R('u_csr.u_slave.address_q[9]')) | (~R('u_csr.u_slave.address_held') & P('csr_awaddr[11]')))
write_data_5=(R('u_csr.u_slave.data_held') & R('u_csr.u_slave.data_q[5]')) | (~R('u_csr.u_slave.data_held') & P('csr_wdata[5]'))
write_irq_status=W('write_en') & W('write_index_3') & W('write_strobe_0')
write_irq_enable=W('write_en') & W('write_index_4') & W('write_strobe_0')

# slices that make the wide conjunctions true
fix P:csr_araddr[5]=0 P:csr_araddr[6]=0 P:csr_araddr[7]=0 P:csr_araddr[8]=0 P:csr_araddr[9]=0 P:csr_araddr[10]=0 P:csr_araddr[11]=0
fix R:u_csr.u_slave.address_held=1 R:u_csr.u_slave.data_held=1 R:u_csr.u_slave.address_q[3]=0 R:u_csr.u_slave.address_q[4]=0 R:u_csr.u_slave.address_q[5]=0 R:u_csr.u_slave.address_q[6]=0 R:u_csr.u_slave.address_q[7]=0 R:u_csr.u_slave.address_q[8]=0 R:u_csr.u_slave.address_q[9]=0
fix R:u_csr.u_slave.address_held=0 R:u_csr.u_slave.data_held=0 P:csr_awvalid=1 R:u_csr.u_slave.awready_q=1 P:csr_wvalid=1 R:u_csr.u_slave.wready_q=1 P:csr_awaddr[5]=0 P:csr_awaddr[6]=0 P:csr_awaddr[7]=0 P:csr_awaddr[8]=0 P:csr_awaddr[9]=0 P:csr_awaddr[10]=0 P:csr_awaddr[11]=0
