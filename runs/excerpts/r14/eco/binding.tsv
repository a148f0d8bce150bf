cell	spare	master	x	y	pins
_09_	eco_spare_m00_inv_1	INVx1_ASAP7_75t_R	12.852	81.270	A=_10275_ Y=eco_n09
_10_	eco_spare_m00_nand2_0	NAND2x1_ASAP7_75t_R	12.420	80.730	A=net5883 B=_10194_ Y=eco_n10
_11_	eco_spare_m01_nand2_0	NAND2x1_ASAP7_75t_R	37.044	100.710	A=_10271_ B=_11863_ Y=eco_n11
_17_	eco_spare_m00_ao32_0	AO32x1_ASAP7_75t_R	12.420	81.270	A1=net25946 A2=_10274_ A3=_10276_ B1=_10279_ B2=_10279_ Y=eco_u_ctrl_u_ahb_ahb_hrdata_1_d
_18_	eco_spare_m00_inv_2	INVx1_ASAP7_75t_R	12.960	81.000	A=eco_u_ctrl_u_ahb_ahb_error_qn Y=eco_n18
_12_	eco_spare_m00_nor2_0	NOR2x1_ASAP7_75t_R	12.150	81.000	A=eco_n10 B=eco_n11 Y=eco_n12
_15_	eco_spare_m01_ao32_0	AO32x1_ASAP7_75t_R	37.638	100.440	A1=net25946 A2=_10274_ A3=_10276_ B1=eco_n09 B2=eco_n09 Y=eco_n15
_19_	eco_spare_m00_ao21_0	AO21x1_ASAP7_75t_R	12.474	81.000	A1=_10272_ A2=eco_n18 B=_10290_ Y=eco_u_ctrl_u_ahb_ahb_hrdata_5_d
_13_	eco_spare_m19_ao32_0	AO32x1_ASAP7_75t_R	18.576	135.540	A1=eco_n12 A2=_10196_ A3=_10266_ B1=eco_u_ctrl_u_ahb_ahb_error_qn B2=eco_u_ctrl_u_ahb_ahb_error_qn Y=eco_n13
_16_	eco_spare_m00_inv_0	INVx1_ASAP7_75t_R	12.906	80.730	A=eco_n15 Y=eco_u_ctrl_u_ahb_ahb_hrdata_0_d
_14_	eco_spare_m01_inv_2	INVx1_ASAP7_75t_R	37.854	100.980	A=eco_n13 Y=eco_n14
_20_	eco_spare_m00_ao22_0	AO22x1_ASAP7_75t_R	11.502	80.730	A1=_07529_ A2=_11601_ B1=_07529_ B2=eco_n14 Y=eco_u_ctrl_u_ahb_ahb_error_d
u_ctrl.u_ahb.ahb_error$_DFFE_PP_	eco_spare_m00_sdfh_0	SDFHx1_ASAP7_75t_R	11.610	81.540	CLK=clknet_leaf_2_hclk D=eco_u_ctrl_u_ahb_ahb_error_d SE=eco_spare_m00_lo SI=eco_spare_m00_lo QN=eco_u_ctrl_u_ahb_ahb_error_qn
