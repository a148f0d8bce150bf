spare	cell	role	connections
eco_spare_m00_inv_1	INVx1_ASAP7_75t_R	gate _09_	A=_10275_ Y=eco_n09
eco_spare_m00_nand2_0	NAND2x1_ASAP7_75t_R	gate _10_	A=net5883 B=_10194_ Y=eco_n10
eco_spare_m01_nand2_0	NAND2x1_ASAP7_75t_R	gate _11_	A=_10271_ B=_11863_ Y=eco_n11
eco_spare_m00_ao32_0	AO32x1_ASAP7_75t_R	gate _17_	A1=net25946 A2=_10274_ A3=_10276_ B1=_10279_ B2=_10279_ Y=eco_u_ctrl_u_ahb_ahb_hrdata_1_d
eco_spare_m00_inv_2	INVx1_ASAP7_75t_R	gate _18_	A=eco_u_ctrl_u_ahb_ahb_error_qn Y=eco_n18
eco_spare_m00_nor2_0	NOR2x1_ASAP7_75t_R	gate _12_	A=eco_n10 B=eco_n11 Y=eco_n12
eco_spare_m01_ao32_0	AO32x1_ASAP7_75t_R	gate _15_	A1=net25946 A2=_10274_ A3=_10276_ B1=eco_n09 B2=eco_n09 Y=eco_n15
eco_spare_m00_ao21_0	AO21x1_ASAP7_75t_R	gate _19_	A1=_10272_ A2=eco_n18 B=_10290_ Y=eco_u_ctrl_u_ahb_ahb_hrdata_5_d
eco_spare_m19_ao32_0	AO32x1_ASAP7_75t_R	gate _13_	A1=eco_n12 A2=_10196_ A3=_10266_ B1=eco_u_ctrl_u_ahb_ahb_error_qn B2=eco_u_ctrl_u_ahb_ahb_error_qn Y=eco_n13
eco_spare_m00_inv_0	INVx1_ASAP7_75t_R	gate _16_	A=eco_n15 Y=eco_u_ctrl_u_ahb_ahb_hrdata_0_d
eco_spare_m01_inv_2	INVx1_ASAP7_75t_R	gate _14_	A=eco_n13 Y=eco_n14
eco_spare_m00_ao22_0	AO22x1_ASAP7_75t_R	gate _20_	A1=_07529_ A2=_11601_ B1=_07529_ B2=eco_n14 Y=eco_u_ctrl_u_ahb_ahb_error_d
eco_spare_m00_sdfh_0	SDFHx1_ASAP7_75t_R	register u_ctrl.u_ahb.ahb_error$_DFFE_PP_	CLK=clknet_leaf_2_hclk D=eco_u_ctrl_u_ahb_ahb_error_d SE=eco_spare_m00_lo SI=eco_spare_m00_lo QN=eco_u_ctrl_u_ahb_ahb_error_qn
