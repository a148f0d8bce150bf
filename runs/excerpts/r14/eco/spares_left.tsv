type	total	used	free	worst_um	p99_um
AO21	22	1	21	53.2	42.1
AO22	22	1	21	52.7	41.6
AO32	22	3	19	117.1	105.9
INV	66	4	62	53.8	42.7
NAND2	22	2	20	79.1	66.6
NOR2	22	1	21	52.2	41.1
SDFH	88	1	87	38.8	33.8
