function,spare,inputs,output,loads,purpose
nand2,spare_1_3_nand2_1_0,A=u_control._0016_ B=_0195_,eco2_status_high_n,,reg_addr[9:4] zero and reg_addr[0] set (inverted)
nand2,spare_1_3_nand2_1_1,A=_1385_ B=_1384_,eco2_status_low_n,,reg_addr[3:1] zero (inverted)
nor2,spare_1_3_nor2_1_0,A=eco2_status_high_n B=eco2_status_low_n,eco2_status_hit,,reg_addr is 0x001
inv,spare_1_3_inv_1_0,A=eco2_status_hit,eco2_status_hit_n,,reg_addr is not 0x001
inv,spare_2_2_inv_1_1,A=u_control.eco1_n1523,eco2_reg_rdata_25_n,,read data bit 25 of release 1.1 (inverted)
o21ai,spare_2_2_o21ai_1_0,A1=eco2_status_hit_n A2=u_control.access_table_q B1=eco2_reg_rdata_25_n,eco2_reg_rdata_25,u_control.reg_rdata[25]$_DFF_PP0_/D,read data bit 25 ORed with the revision bit of a STATUS read
inv,spare_1_3_inv_1_1,A=u_control.eco1_n1529,eco2_reg_rdata_28_n,,read data bit 28 of release 1.1 (inverted)
o21ai,spare_1_3_o21ai_1_0,A1=eco2_status_hit_n A2=u_control.access_table_q B1=eco2_reg_rdata_28_n,eco2_reg_rdata_28,u_control.reg_rdata[28]$_DFF_PP0_/D,read data bit 28 ORed with the revision bit of a STATUS read
inv,spare_2_2_inv_1_0,A=u_control._0356_,eco2_refused_status_n,,access status bit 1 (refused) of release 1.1 (inverted)
a21oi,spare_2_2_a21oi_1_0,A1=_1328_ A2=eco2_status_hit B1=eco2_refused_status_n,eco2_refused_status,u_control.access_status_q[1]$_DFF_PP0_/D,a STATUS write is no longer refused
nand2,spare_2_2_nand2_1_0,A=eco2_status_hit B=_0207_,eco2_clear_data_n,,STATUS addressed with data bit 2 set (inverted)
nor2,spare_2_2_nor2_1_0,A=_1383_ B=eco2_clear_data_n,eco2_refused_clear,,write to STATUS while idle with data bit 2 set
mux2,spare_3_3_mux2_1_0,A0=u_control._0618_ S=eco2_refused_clear,eco2_refused_next,u_control.refused_sticky$_DFFE_PP0P_/D,refused-write flag cleared (A1 stays on its tie cell)
