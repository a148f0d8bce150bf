group	pin	setup_ss_before	setup_ss_after	hold_ff_before	hold_ff_after
endpoint	u_ctrl.u_ahb.ahb_hrdata[0]$_DFFE_PP_/D	595.3	318.4	49.8	121.6
endpoint	u_ctrl.u_ahb.ahb_hrdata[1]$_DFFE_PP_/D	569.8	472.9	49.5	71.1
endpoint	u_ctrl.u_ahb.ahb_hrdata[5]$_DFFE_PP_/D	631.4	555.2	47.5	80.5
endpoint	eco_spare_m00_sdfh_0/D	-	531.1	-	55.2
leaf clknet_leaf_2_hclk	eco_spare_m00_sdfh_0/D	-	531.1	-	55.2
leaf clknet_leaf_2_hclk	u_ctrl.u_ahb.ahb_hrdata[10]$_DFFE_PP_/D	630.6	630.8	48.7	48.5
leaf clknet_leaf_2_hclk	u_ctrl.u_ahb.ahb_hrdata[12]$_DFFE_PP_/D	629.1	629.3	45.5	45.3
leaf clknet_leaf_2_hclk	u_ctrl.u_ahb.ahb_hrdata[14]$_DFFE_PP_/D	618.0	617.7	47.2	47.1
leaf clknet_leaf_2_hclk	u_ctrl.u_ahb.ahb_hrdata[15]$_DFFE_PP_/D	631.2	631.3	45.3	45.3
leaf clknet_leaf_2_hclk	u_ctrl.u_ahb.ahb_hrdata[16]$_DFFE_PP_/D	630.2	630.5	44.6	44.4
leaf clknet_leaf_2_hclk	u_ctrl.u_ahb.ahb_hrdata[17]$_DFFE_PP_/D	634.9	635.2	46.7	46.5
leaf clknet_leaf_2_hclk	u_ctrl.u_ahb.ahb_hrdata[18]$_DFFE_PP_/D	632.5	632.8	45.5	45.2
leaf clknet_leaf_2_hclk	u_ctrl.u_ahb.ahb_hrdata[21]$_DFFE_PP_/D	632.6	632.0	46.9	47.3
leaf clknet_leaf_2_hclk	u_ctrl.u_ahb.ahb_hrdata[22]$_DFFE_PP_/D	609.8	609.1	55.9	56.0
leaf clknet_leaf_2_hclk	u_ctrl.u_ahb.ahb_hrdata[23]$_DFFE_PP_/D	632.3	632.5	48.7	48.8
leaf clknet_leaf_2_hclk	u_ctrl.u_ahb.ahb_hrdata[24]$_DFFE_PP_/D	612.3	612.1	54.6	54.2
leaf clknet_leaf_2_hclk	u_ctrl.u_ahb.ahb_hrdata[25]$_DFFE_PP_/D	609.0	608.6	56.5	56.3
leaf clknet_leaf_2_hclk	u_ctrl.u_ahb.ahb_hrdata[29]$_DFFE_PP_/D	627.9	627.8	46.2	46.1
leaf clknet_leaf_2_hclk	u_ctrl.u_ahb.ahb_hrdata[30]$_DFFE_PP_/D	613.0	611.7	54.5	54.2
leaf clknet_leaf_2_hclk	u_ctrl.u_ahb.ahb_hrdata[3]$_DFFE_PP_/D	573.5	573.5	37.5	36.8
leaf clknet_leaf_2_hclk	u_ctrl.u_ahb.ahb_hrdata[4]$_DFFE_PP_/D	525.1	523.9	48.2	48.3
leaf clknet_leaf_2_hclk	u_ctrl.u_ahb.ahb_hrdata[5]$_DFFE_PP_/D	631.4	555.2	47.5	80.5
leaf clknet_leaf_2_hclk	u_ctrl.u_ahb.ahb_hrdata[7]$_DFFE_PP_/D	631.8	632.3	46.7	46.4
leaf clknet_leaf_2_hclk	u_ctrl.u_ahb.ahb_hrdata[8]$_DFFE_PP_/D	609.5	608.1	54.9	54.7
leaf clknet_leaf_2_hclk	u_ctrl.u_ahb.ahb_hrdata[9]$_DFFE_PP_/D	618.3	618.2	54.9	54.9
