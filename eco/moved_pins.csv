# Inputs of release 1.1 cells that the change moves to a new net on metal.
instance,pin,old_net,new_net,reason
u_csr._2981_,B,u_csr._1486_,eco_irq_hold,the gate before the irq register also sees IRQ_STATUS[3] and IRQ_ENABLE[3]
u_csr.s_axil_rdata[3]$_DFFE_PP_,D,u_csr._1543_,eco_rdata3_next,bit 3 of IRQ_STATUS and IRQ_ENABLE reads
u_csr.s_axil_rdata[24]$_DFFE_PP_,D,u_csr._1802_,eco_rdata24_next,version 0x02: bit 24 of CAPABILITY reads 0
u_csr.s_axil_rdata[25]$_DFFE_PP_,D,u_csr._1622_,eco_rdata25_next,version 0x02: bit 25 of CAPABILITY reads 1
u_csr.packet_error_copy[11]$_DFF_P_,SI,u_csr._0011_,eco_full_seen_n,scan chain 0 passes through the three new registers
