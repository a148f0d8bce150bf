spare	cell	role	connections
eco_spare_m00_nand2_0	NAND2x1_ASAP7_75t_R	gate u_fix	A=q1 B=q0 Y=n_fix
eco_spare_m00_nor2_0	NOR2x1_ASAP7_75t_R	gate u_fix2	A=q0 B=q1 Y=n_fix2
