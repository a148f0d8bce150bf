spare	clock	leaf	registers	nearest_um	leaf_registers
eco_spare_m00_sdfh_0	hclk	clknet_leaf_2_hclk	20	1.2	u_ctrl.u_ahb.ahb_hrdata[10]$_DFFE_PP_ u_ctrl.u_ahb.ahb_hrdata[12]$_DFFE_PP_ u_ctrl.u_ahb.ahb_hrdata[14]$_DFFE_PP_ u_ctrl.u_ahb.ahb_hrdata[15]$_DFFE_PP_ u_ctrl.u_ahb.ahb_hrdata[16]$_DFFE_PP_ u_ctrl.u_ahb.ahb_hrdata[17]$_DFFE_PP_ u_ctrl.u_ahb.ahb_hrdata[18]$_DFFE_PP_ u_ctrl.u_ahb.ahb_hrdata[21]$_DFFE_PP_ u_ctrl.u_ahb.ahb_hrdata[22]$_DFFE_PP_ u_ctrl.u_ahb.ahb_hrdata[23]$_DFFE_PP_ u_ctrl.u_ahb.ahb_hrdata[24]$_DFFE_PP_ u_ctrl.u_ahb.ahb_hrdata[25]$_DFFE_PP_ u_ctrl.u_ahb.ahb_hrdata[29]$_DFFE_PP_ u_ctrl.u_ahb.ahb_hrdata[30]$_DFFE_PP_ u_ctrl.u_ahb.ahb_hrdata[3]$_DFFE_PP_ u_ctrl.u_ahb.ahb_hrdata[4]$_DFFE_PP_ u_ctrl.u_ahb.ahb_hrdata[5]$_DFFE_PP_ u_ctrl.u_ahb.ahb_hrdata[7]$_DFFE_PP_ u_ctrl.u_ahb.ahb_hrdata[8]$_DFFE_PP_ u_ctrl.u_ahb.ahb_hrdata[9]$_DFFE_PP_
