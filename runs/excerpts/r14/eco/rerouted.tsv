net	status	shapes_removed	shapes_added	layers
_07529_	rerouted	5	21	M1 M2 M3 M4 M5 V1 V2 V3 V4
_10194_	rerouted	0	13	M1 M2 M3 M4 M5 V1 V2 V3 V4
_10196_	rerouted	0	17	M1 M2 M3 M4 M5 V1 V2 V3 V4
_10266_	rerouted	0	22	M1 M2 M3 M4 M5 V1 V2 V3 V4
_10271_	rerouted	11	30	M1 M2 M3 M4 M5 V1 V2 V3 V4
_10272_	rerouted	5	13	M1 M2 M3 M4 V1 V2 V3
_10274_	rerouted	0	22	M1 M2 M3 M4 M5 V1 V2 V3 V4
_10275_	rerouted	5	16	M1 M2 M3 M4 M5 V1 V2 V3 V4
_10276_	rerouted	49	56	M1 M2 M3 M4 V1 V2 V3
_10279_	rerouted	4	16	M1 M2 M3 M4 M5 V1 V2 V3 V4
_10290_	rerouted	10	11	M1 M2 M3 M4 V1 V2 V3
_11601_	rerouted	0	13	M1 M2 M3 M4 M5 V1 V2 V3 V4
_11863_	rerouted	5	15	M1 M2 M3 M4 M5 V1 V2 V3 V4
clknet_leaf_2_hclk	rerouted	101	175	M1 M2 M3 M4 M5 V1 V2 V3 V4
eco_n09	new	0	28	M1 M2 M3 M4 M5 V1 V2 V3 V4
eco_n10	new	0	7	M1 M2 M3 V1 V2
eco_n11	new	0	19	M1 M2 M3 M4 M5 V1 V2 V3 V4
eco_n12	new	0	19	M1 M2 M3 M4 M5 V1 V2 V3 V4
eco_n13	new	0	31	M1 M2 M3 M4 M5 V1 V2 V3 V4
eco_n14	new	0	15	M1 M2 M3 M4 M5 V1 V2 V3 V4
eco_n15	new	0	16	M1 M2 M3 M4 M5 V1 V2 V3 V4
eco_n18	new	0	3	M1 M2 V1
eco_spare_m00_hi	rerouted	54	0	M1 M2 M3 V1 V2
eco_spare_m00_lo	rerouted	43	41	M1 M2 M3 M4 V1 V2 V3
eco_spare_m01_hi	rerouted	34	16	M1 M2 M3 V1 V2
eco_spare_m19_hi	rerouted	47	39	M1 M2 M3 V1 V2
eco_u_ctrl_u_ahb_ahb_error_d	new	0	5	M1 M2 M3 V1 V2
eco_u_ctrl_u_ahb_ahb_error_qn	new	0	20	M1 M2 M3 M4 M5 V1 V2 V3 V4
eco_u_ctrl_u_ahb_ahb_hrdata_0_d	new	0	9	M1 M2 M3 M4 V1 V2 V3
eco_u_ctrl_u_ahb_ahb_hrdata_1_d	new	0	10	M1 M2 M3 M4 V1 V2 V3
eco_u_ctrl_u_ahb_ahb_hrdata_5_d	new	0	14	M1 M2 M3 M4 M5 V1 V2 V3 V4
net25946	rerouted	32	58	M1 M2 M3 M4 V1 V2 V3
net5883	rerouted	7	18	M1 M2 M3 M4 V1 V2 V3
