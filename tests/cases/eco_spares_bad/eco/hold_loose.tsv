instance	dont_touch	status
eco_spare_m00_inv_0	0	LOCKED
eco_spare_m00_nand2_0	0	LOCKED
eco_spare_m00_sdfh_0	1	PLACED
eco_spare_m00_tiehi_0	1	LOCKED
eco_spare_m00_tielo_0	1	LOCKED
