# Gates of the framing check on the spares of the 1.3 top (Nihal-TCE Specification, Section 20).
# gate	kinds	pins	group
fr_tlast_buf	buf	A=act_tlast Y=fr_tlast	spare_g007
fr_accept_buf	buf	A=_18966_ Y=fr_accept	spare_g005
fr_not_more	ao22	A1=_26390_ A2=_26390_ B1=_26603_ B2=_26603_ Y=fr_not_more	spare_g008
fr_mismatch	xor2	A=fr_tlast B=fr_not_more Y=fr_mismatch	spare_g008
fr_error_n	nand2	A=fr_accept B=fr_mismatch Y=fr_error_n	spare_g008
fr_next	aoi21	A1=fr_framing_n A2=fr_error_n B=_22365_ Y=fr_next	spare_g008
fr_framing	flop	D=fr_next QN=fr_framing_n CLK=@clk SE=@se:clk SI=@chain	spare_g008
fr_framing_c	inv nand2 nor2	A=fr_framing_n B=fr_framing_n Y=fr_framing_c	spare_g008
fr_hclk_buf	buf	A=clknet_0_hclk Y=fr_hclk	spare_g002
fr_sync1	flop	D=fr_framing_c QN=fr_sync1_n CLK=fr_hclk SE=@se:hclk SI=@chain	spare_g002
fr_sync1_p	inv nand2 nor2	A=fr_sync1_n B=fr_sync1_n Y=fr_sync1_p	spare_g002
fr_sync2	flop	D=fr_sync1_p QN=fr_framing_s_n CLK=fr_hclk SE=@se:hclk SI=@chain	spare_g079
fr_busy_h	inv nand2 nor2	A=_05698_ B=_05698_ Y=fr_busy_h	spare_g002
fr_busy_n	inv nand2 nor2	A=fr_busy_h B=fr_busy_h Y=fr_busy_n
fr_busy_seen	flop	D=fr_busy_h QN=fr_busy_seen_n CLK=fr_hclk SE=@se:hclk SI=@chain	spare_g001
fr_fresh	nor2	A=fr_busy_n B=fr_busy_seen_n Y=fr_fresh	spare_g079
fr_stale	inv nand2 nor2	A=fr_fresh B=fr_fresh Y=fr_stale	spare_g079
fr_hold_n	ao22	A1=fr_fresh A2=fr_framing_s_n B1=fr_stale B2=fr_framing_h_n Y=fr_hold_n	spare_g079
fr_hold	inv nand2 nor2	A=fr_hold_n B=fr_hold_n Y=fr_hold	spare_g079
fr_framing_h_next	ao22	A1=net16220 A2=fr_hold B1=@tie B2=@tie Y=fr_framing_h_next	spare_g003
fr_framing_h	flop	D=fr_framing_h_next QN=fr_framing_h_n CLK=fr_hclk SE=@se:hclk SI=@chain	spare_g003
fr_read	nor2	A=fr_framing_h_n B=eco__10626_ Y=fr_read	spare_g002
fr_read_data	ao22	A1=eco__10638_ A2=fr_read B1=eco_ahb_hrdata_2_ B2=eco_ahb_hrdata_2_ Y=fr_read_data	spare_g002
