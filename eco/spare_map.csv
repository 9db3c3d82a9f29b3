# Spare cells that carry the release 1.2 change, with every pin that the change joins.
# Pins not listed stay on their group's tie nets. distance_um is the Manhattan distance
# from the spare to the farthest existing pin on the nets it joins.
spare,cell,function,pins,group,distance_um
spare_g054_inv_0,INVx2_ASAP7_75t_R,buffer full (occupancy bit 6),A=u_csr._0045_ Y=eco_occupancy_delay_0,spare_g054,9.7
spare_g054_xnor2_0,XNOR2x1_ASAP7_75t_R,hold delay of the buffer full sample (inverts with B tied low),A=eco_occupancy_delay_0 Y=eco_occupancy_delay_1,spare_g054,0.0
spare_g056_xnor2_0,XNOR2x1_ASAP7_75t_R,hold delay of the buffer full sample (inverts with B tied low),A=eco_occupancy_delay_1 Y=eco_occupancy_delay_2,spare_g056,0.0
spare_g056_xor2_0,XOR2x1_ASAP7_75t_R,hold delay of the buffer full sample (follows with B tied low),A=eco_occupancy_delay_2 Y=eco_occupancy_full,spare_g056,0.0
spare_g056_flop_0,SDFHx1_ASAP7_75t_R,register u_csr.buffer_full_seen,D=eco_occupancy_full CLK=clknet_leaf_11_lite_clk SE=net9072 SI=eco_enable_n QN=eco_full_seen_n,spare_g056,9.6
spare_g056_nand2_0,NAND2x1_ASAP7_75t_R,not (full and not seen),A=eco_occupancy_full B=eco_full_seen_n Y=eco_full_hold_n,spare_g056,6.3
spare_g056_nor2_1,NOR2x1_ASAP7_75t_R,"IRQ_STATUS[3] set: full, not seen, core out of reset",A=u_csr._1080_ B=eco_full_hold_n Y=eco_full_set,spare_g056,13.2
spare_g054_aoi21_0,AOI21x1_ASAP7_75t_R,IRQ_STATUS[3] kept: not cleared by a W1C write,A1=u_csr._0987_ A2=u_csr._1048_ B=eco_status_n Y=eco_status_keep,spare_g054,8.7
spare_g056_ao22_0,AO22x1_ASAP7_75t_R,IRQ_STATUS[3] next state with the lite reset,A1=net2 A2=eco_full_set B1=net2 B2=eco_status_keep Y=eco_status_next,spare_g056,32.3
spare_g056_flop_1,SDFHx1_ASAP7_75t_R,register u_csr.irq_status[3],D=eco_status_next CLK=clknet_leaf_11_lite_clk SE=net9072 SI=u_csr._0011_ QN=eco_status_n,spare_g056,11.0
spare_g054_ao22_0,AO22x1_ASAP7_75t_R,"IRQ_ENABLE[3] next state, inverted",A1=u_csr._0982_ A2=u_csr._0209_ B1=u_csr._0983_ B2=eco_enable_n Y=eco_enable_hold_n,spare_g054,11.0
spare_g054_nor2_1,NOR2x1_ASAP7_75t_R,IRQ_ENABLE[3] next state with the lite reset,A=net1 B=eco_enable_hold_n Y=eco_enable_next,spare_g054,18.0
spare_g054_flop_0,SDFHx1_ASAP7_75t_R,register u_csr.irq_enable[3],D=eco_enable_next CLK=clknet_leaf_11_lite_clk SE=net9072 SI=eco_status_n QN=eco_enable_n,spare_g054,11.5
spare_g056_nand2_1,NAND2x1_ASAP7_75t_R,"irq term of bit 3, inverted",A=eco_status_next B=eco_enable_next Y=eco_irq_term_n,spare_g056,0.0
spare_g056_and2_0,AND2x2_ASAP7_75t_R,no irq term of bits 0 to 3 (input of the irq reset gate),A=u_csr._1486_ B=eco_irq_term_n Y=eco_irq_hold,spare_g056,11.1
spare_g056_inv_0,INVx2_ASAP7_75t_R,read index is not IRQ_ENABLE,A=u_csr._1147_ Y=eco_read_enable_n,spare_g056,27.1
spare_g056_oai22_0,OAI22x1_ASAP7_75t_R,read value bit 3 of IRQ_STATUS and IRQ_ENABLE,A1=u_csr._1094_ A2=eco_status_n B1=eco_read_enable_n B2=eco_enable_n Y=eco_read_bit3,spare_g056,23.7
spare_g058_ao22_0,AO22x1_ASAP7_75t_R,s_axil_rdata[3] next state,A1=net8557 A2=eco_read_bit3 B1=u_csr._1543_ Y=eco_rdata3_next,spare_g058,22.1
spare_g058_or2_0,OR2x2_ASAP7_75t_R,no CAPABILITY read,A=net120 B=u_csr._1521_ Y=eco_version_keep,spare_g058,24.0
spare_g058_and2_0,AND2x2_ASAP7_75t_R,s_axil_rdata[24] next state (version bit 0 cleared),A=u_csr._1802_ B=eco_version_keep Y=eco_rdata24_next,spare_g058,16.4
spare_g058_nor2_1,NOR2x1_ASAP7_75t_R,CAPABILITY read,A=net120 B=u_csr._1521_ Y=eco_version_set,spare_g058,19.1
spare_g057_or2_0,OR2x2_ASAP7_75t_R,s_axil_rdata[25] next state (version bit 1 set),A=u_csr._1622_ B=eco_version_set Y=eco_rdata25_next,spare_g057,19.1
