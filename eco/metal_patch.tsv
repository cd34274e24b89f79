#	instance	pin	net	before	net	after
#	delay	operand	logic	on	spares
spare_g14_a21o_0	A1	spare_g14_tielo_0_net	u_core.u_time_sorter.window_set
spare_g14_a21o_0	A2	spare_g14_tielo_0_net	net10397
spare_g14_a21o_0	X	-	eco_delay_invert
spare_g14_inv_0	A	spare_g14_tielo_2_net	_1338_
spare_g14_inv_0	Y	-	eco_delay0_n
spare_g14_mux2_0	A0	spare_g14_tielo_0_net	_1338_
spare_g14_mux2_0	A1	spare_g14_tielo_0_net	eco_delay0_n
spare_g14_mux2_0	S	spare_g14_tielo_0_net	eco_delay_invert
spare_g14_mux2_0	X	-	eco_base_delay0
spare_g11_inv_0	A	spare_g11_tielo_2_net	net13784
spare_g11_inv_0	Y	-	eco_delay1
spare_g11_mux2_0	A0	spare_g11_tielo_0_net	net13784
spare_g11_mux2_0	A1	spare_g11_tielo_0_net	eco_delay1
spare_g11_mux2_0	S	spare_g11_tielo_0_net	eco_delay_invert
spare_g11_mux2_0	X	-	eco_base_delay1_n
spare_g12_mux2_0	A0	spare_g12_tielo_0_net	u_core.u_time_sorter._0151_
spare_g12_mux2_0	A1	spare_g12_tielo_0_net	_1340_
spare_g12_mux2_0	S	spare_g12_tielo_0_net	eco_delay_invert
spare_g12_mux2_0	X	-	eco_base_delay2_n
spare_g15_mux2_0	A0	spare_g15_tielo_0_net	net10396
spare_g15_mux2_0	A1	spare_g15_tielo_0_net	u_core.u_time_sorter._0149_
spare_g15_mux2_0	S	spare_g15_tielo_0_net	eco_delay_invert
spare_g15_mux2_0	X	-	eco_base_delay3
spare_g15_inv_0	A	spare_g15_tielo_2_net	eco_base_delay3
spare_g15_inv_0	Y	-	eco_base_delay3_n
spare_g15_nor2_0	A	spare_g15_tielo_2_net	u_core.u_time_sorter._0148_
spare_g15_nor2_0	B	spare_g15_tielo_2_net	u_core.u_time_sorter.window_set
spare_g15_nor2_0	Y	-	eco_base_delay4
spare_g15_inv_1	A	spare_g15_tielo_2_net	eco_base_delay4
spare_g15_inv_1	Y	-	eco_base_delay4_n
#	the	subtractor's	delay	operand	pins
u_core.u_time_sorter._3942_	A	_1338_	eco_base_delay0
u_core.u_time_sorter._3954_	B	_1338_	eco_base_delay0
u_core.u_time_sorter._3958_	A	net13784	eco_base_delay1_n
u_core.u_time_sorter._3959_	A1	net13784	eco_base_delay1_n
u_core.u_time_sorter._3964_	A1	net13784	eco_base_delay1_n
u_core.u_time_sorter._3966_	A	u_core.u_time_sorter._0151_	eco_base_delay2_n
u_core.u_time_sorter._3967_	A1	u_core.u_time_sorter._0151_	eco_base_delay2_n
u_core.u_time_sorter._3975_	A1	u_core.u_time_sorter._0151_	eco_base_delay2_n
u_core.u_time_sorter._3974_	B2	net10396	eco_base_delay3
u_core.u_time_sorter._3981_	A2	net10396	eco_base_delay3
u_core.u_time_sorter._3974_	A2	u_core.u_time_sorter._0149_	eco_base_delay3_n
u_core.u_time_sorter._3980_	A2	u_core.u_time_sorter._0149_	eco_base_delay3_n
u_core.u_time_sorter._3979_	A1	net10397	eco_base_delay4
u_core.u_time_sorter._3989_	A1	net10397	eco_base_delay4
u_core.u_time_sorter._3979_	B1	u_core.u_time_sorter._0148_	eco_base_delay4_n
u_core.u_time_sorter._3988_	A1	u_core.u_time_sorter._0148_	eco_base_delay4_n
