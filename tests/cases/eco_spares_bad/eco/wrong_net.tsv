spare	cell	role	connections
eco_spare_m00_nand2_0	NAND2x1_ASAP7_75t_R	gate u_fix	A=q1 B=q1 Y=n_fix
