sdc	create_clock	-name	clk	-period	1.000000	ports:clk
slack	max	setup	0	1.098500	g_lane[0].g_direct.u_lane/acc[3]$_DFF_P_/D	u_score/ring[102]$_DFFE_PP_/QN
slack	max	setup	0	1.208000	u_refstore/g_macro[1].u_sram/u_ram/addr_in[3]	u_score/ring[102]$_DFFE_PP_/QN
slack	max	setup	0	1.305300	u_refstore/write_data_q[5]$_DFF_P_/SE	u_score/ring[102]$_DFFE_PP_/QN
slack	max	setup	0	1.033500	u_score/score_data[0]$_DFFE_PP_/D	u_score/ring[102]$_DFFE_PP_/QN
slack	max	setup	0	1.100832	u_score/ring_over[0]$_DFFE_PP_/D	u_score/ring[102]$_DFFE_PP_/QN
slack	max	output setup	1	1.149100	score_valid	score_valid_q
slack	min	hold	0	0.020400	g_lane[0].g_direct.u_lane/acc[3]$_DFF_P_/D	u_score/ring[102]$_DFFE_PP_/QN
slack	min	hold	0	0.031000	u_refstore/g_macro[1].u_sram/u_ram/addr_in[3]	u_score/ring[102]$_DFFE_PP_/QN
slack	min	hold	0	0.016500	u_score/score_data[0]$_DFFE_PP_/D	u_score/ring[102]$_DFFE_PP_/QN
slack	min	hold	0	0.025000	u_score/ring_over[0]$_DFFE_PP_/D	u_score/ring[102]$_DFFE_PP_/QN
slack	min	output hold	1	0.039500	score_valid	score_valid_q
worst	max	1.033500
worst	min	0.016500
end
