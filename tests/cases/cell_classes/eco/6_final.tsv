instance	master	area_um2	kind	role
u_a	AND2x2_ASAP7_75t_L	0.08748	cell	-
u_b	SDFHx1_ASAP7_75t_L	0.32076	cell	-
u_c\[0\]	INVx1_ASAP7_75t_L	0.04374	cell	-
u_icg	ICGx1_ASAP7_75t_L	0.26244	cell	clock
u_mem	fakeram_256x128	3402.00000	block	-
u_a_1	TIEHIx1_ASAP7_75t_L	0.04374	tie	-
TAP_TAPCELL_ROW_0_0	TAPCELL_ASAP7_75t_L	0.02916	tap	-
input1	BUFx3_ASAP7_75t_SL	0.10206	cell	-
output2	BUFx3_ASAP7_75t_SL	0.10206	cell	-
scan_in_0_buffer	BUFx2_ASAP7_75t_L	0.08748	cell	-
rebuffer4	BUFx4_ASAP7_75t_L	0.11664	cell	scan_en
max_length5	BUFx2_ASAP7_75t_L	0.08748	cell	-
load_slew6	BUFx2_ASAP7_75t_L	0.08748	cell	-
clkbuf_0_clk	BUFx12f_ASAP7_75t_L	0.23328	cell	clock
clkbuf_leaf_1_clk	BUFx8_ASAP7_75t_L	0.17496	cell	clock
hold7	BUFx2_ASAP7_75t_L	0.08748	cell	-
remap8	AO21x1_ASAP7_75t_L	0.08748	cell	-
rebuffer9	BUFx3_ASAP7_75t_L	0.10206	cell	-
load_slew10	BUFx4_ASAP7_75t_L	0.11664	cell	scan_en
wire11	BUFx2_ASAP7_75t_L	0.08748	cell	-
hold12	BUFx2_ASAP7_75t_L	0.08748	cell	-
rebuffer3	BUFx2_ASAP7_75t_L	0.08748	cell	-
rebuffer13	BUFx2_ASAP7_75t_L	0.08748	cell	-
FILLER_0_1	FILLERxp5_ASAP7_75t_L	0.02187	fill	-
hold14	BUFx2_ASAP7_75t_L	0.08748	cell	-
