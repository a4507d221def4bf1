# ---------------------------------------------------------------------------
# spare_map.tsv  dlrx-eco2 change mapped onto release 1.3 spares
# ---------------------------------------------------------------------------
edit	instance	pin	net	was

# address decode, mask write and read selects
join	spare_regs_nor2_4	A	net111284	spare_regs_low_1
join	spare_regs_nor2_4	B	_2071_	spare_regs_low_1
drive	spare_regs_nor2_4	Y	eco2_address_e	-
join	spare_regs_nor2_8	A	net98365	spare_regs_low_3
join	spare_regs_nor2_8	B	u_regs._0333_	spare_regs_low_3
drive	spare_regs_nor2_8	Y	eco2_address_f	-
join	spare_regs_oai21_1	A1	eco2_address_e	spare_regs_low_3
join	spare_regs_oai21_1	B	eco2_address_f	spare_regs_low_3
keep	spare_regs_oai21_1	A2	spare_regs_low_3	spare_regs_low_3
drive	spare_regs_oai21_1	Y	eco2_address_g	-
join	spare_regs_nor2_1	A	eco2_address_g	spare_regs_low_3
join	spare_regs_nor2_1	B	net98362	spare_regs_low_3
drive	spare_regs_nor2_1	Y	eco2_mask_address	-
join	spare_regs_inv_10	A	eco2_mask_address	spare_regs_low_2
drive	spare_regs_inv_10	Y	eco2_mask_address_n	-
join	spare_regs_nor2_3	A	eco2_mask_address_n	spare_regs_low_1
join	spare_regs_nor2_3	B	u_regs._0332_	spare_regs_low_1
drive	spare_regs_nor2_3	Y	eco2_mask_write_a	-
join	spare_regs_nor2_5	A	eco2_mask_address_n	spare_regs_low_1
join	spare_regs_nor2_5	B	u_regs._0332_	spare_regs_low_1
drive	spare_regs_nor2_5	Y	eco2_mask_write_b	-
join	spare_regs_inv_5	A	eco2_mask_write_a	spare_regs_low_2
drive	spare_regs_inv_5	Y	eco2_mask_write_n_a	-
join	spare_regs_inv_2	A	eco2_mask_write_b	spare_regs_low_1
drive	spare_regs_inv_2	Y	eco2_mask_write_n_b	-
join	spare_regs_nor2_9	A	eco2_mask_address_n	spare_regs_low_1
join	spare_regs_nor2_9	B	net111288	spare_regs_low_1
drive	spare_regs_nor2_9	Y	eco2_mask_read	-
join	spare_regs_buf_0	A	eco2_mask_read	spare_regs_low_3
drive	spare_regs_buf_0	Y	eco2_mask_read_buffered	-

# mask bit 0: hold, write and reset
join	spare_regs_inv_3	A	eco2_mask_n_0	spare_regs_low_3
drive	spare_regs_inv_3	Y	eco2_mask_0	-
join	spare_regs_nand2_6	A	eco2_mask_write_a	spare_regs_high_0
join	spare_regs_nand2_6	B	_2512_	spare_regs_high_0
drive	spare_regs_nand2_6	Y	eco2_write_bit_n_0	-
join	spare_regs_nand2_4	A	eco2_mask_write_n_a	spare_regs_high_0
join	spare_regs_nand2_4	B	eco2_mask_0	spare_regs_high_0
drive	spare_regs_nand2_4	Y	eco2_hold_bit_n_0	-
join	spare_regs_aoi21_5	A1	eco2_write_bit_n_0	spare_regs_low_3
join	spare_regs_aoi21_5	A2	eco2_hold_bit_n_0	spare_regs_low_3
join	spare_regs_aoi21_5	B	net117555	spare_regs_low_3
drive	spare_regs_aoi21_5	Y	eco2_mask_next_0	-

# mask bit 1: hold, write and reset
join	spare_regs_inv_12	A	eco2_mask_n_1	spare_regs_low_3
drive	spare_regs_inv_12	Y	eco2_mask_1	-
join	spare_regs_nand2_9	A	eco2_mask_write_a	spare_regs_high_0
join	spare_regs_nand2_9	B	_2513_	spare_regs_high_0
drive	spare_regs_nand2_9	Y	eco2_write_bit_n_1	-
join	spare_regs_nand2_7	A	eco2_mask_write_n_a	spare_regs_high_0
join	spare_regs_nand2_7	B	eco2_mask_1	spare_regs_high_0
drive	spare_regs_nand2_7	Y	eco2_hold_bit_n_1	-
join	spare_regs_aoi21_4	A1	eco2_write_bit_n_1	spare_regs_low_2
join	spare_regs_aoi21_4	A2	eco2_hold_bit_n_1	spare_regs_low_2
join	spare_regs_aoi21_4	B	net117555	spare_regs_low_2
drive	spare_regs_aoi21_4	Y	eco2_mask_next_1	-

# mask bit 2: hold, write and reset
join	spare_regs_inv_0	A	eco2_mask_n_2	spare_regs_low_1
drive	spare_regs_inv_0	Y	eco2_mask_2	-
join	spare_regs_nand2_8	A	eco2_mask_write_b	spare_regs_high_0
join	spare_regs_nand2_8	B	_2514_	spare_regs_high_0
drive	spare_regs_nand2_8	Y	eco2_write_bit_n_2	-
join	spare_regs_nand2_0	A	eco2_mask_write_n_b	spare_regs_high_0
join	spare_regs_nand2_0	B	eco2_mask_2	spare_regs_high_0
drive	spare_regs_nand2_0	Y	eco2_hold_bit_n_2	-
join	spare_regs_aoi21_7	A1	eco2_write_bit_n_2	spare_regs_low_1
join	spare_regs_aoi21_7	A2	eco2_hold_bit_n_2	spare_regs_low_1
join	spare_regs_aoi21_7	B	net117555	spare_regs_low_1
drive	spare_regs_aoi21_7	Y	eco2_mask_next_2	-

# mask bit 3: hold, write and reset
join	spare_regs_inv_1	A	eco2_mask_n_3	spare_regs_low_1
drive	spare_regs_inv_1	Y	eco2_mask_3	-
join	spare_regs_nand2_5	A	eco2_mask_write_b	spare_regs_high_0
join	spare_regs_nand2_5	B	_2515_	spare_regs_high_0
drive	spare_regs_nand2_5	Y	eco2_write_bit_n_3	-
join	spare_regs_oai21_0	A1	eco2_mask_write_n_b	spare_regs_low_0
join	spare_regs_oai21_0	B	eco2_mask_3	spare_regs_low_0
keep	spare_regs_oai21_0	A2	spare_regs_low_0	spare_regs_low_0
drive	spare_regs_oai21_0	Y	eco2_hold_bit_n_3	-
join	spare_regs_aoi21_6	A1	eco2_write_bit_n_3	spare_regs_low_0
join	spare_regs_aoi21_6	A2	eco2_hold_bit_n_3	spare_regs_low_0
join	spare_regs_aoi21_6	B	net117555	spare_regs_low_0
drive	spare_regs_aoi21_6	Y	eco2_mask_next_3	-

# STATUS bit 2 terms into the summary AND
join	spare_regs_nand2_1	A	u_regs._0603_	spare_regs_high_0
join	spare_regs_nand2_1	B	eco2_mask_n_0	spare_regs_high_0
drive	spare_regs_nand2_1	Y	eco2_status_term_0	-
join	spare_regs_nand2_2	A	net113117	spare_regs_high_0
join	spare_regs_nand2_2	B	eco2_mask_n_1	spare_regs_high_0
drive	spare_regs_nand2_2	Y	eco2_status_term_1	-
join	spare_regs_nor2_2	A	net113118	spare_regs_low_1
join	spare_regs_nor2_2	B	eco2_mask_2	spare_regs_low_1
drive	spare_regs_nor2_2	Y	eco2_status_unmasked_2	-
join	spare_regs_inv_8	A	eco2_status_unmasked_2	spare_regs_low_2
drive	spare_regs_inv_8	Y	eco2_status_term_2	-
join	spare_regs_nand2_3	A	u_regs._0613_	spare_regs_high_0
join	spare_regs_nand2_3	B	eco2_mask_n_3	spare_regs_high_0
drive	spare_regs_nand2_3	Y	eco2_status_term_3	-

# read data bit 0
join	spare_regs_aoi21_0	A1	eco2_mask_read_buffered	spare_regs_low_2
join	spare_regs_aoi21_0	A2	eco2_mask_0	spare_regs_low_2
join	spare_regs_aoi21_0	B	u_regs._0389_	spare_regs_low_2
drive	spare_regs_aoi21_0	Y	eco2_read_data_n_0	-
join	spare_regs_inv_9	A	eco2_read_data_n_0	spare_regs_low_0
drive	spare_regs_inv_9	Y	eco2_read_data_0	-

# read data bit 1
join	spare_regs_aoi21_2	A1	eco2_mask_read_buffered	spare_regs_low_2
join	spare_regs_aoi21_2	A2	eco2_mask_1	spare_regs_low_2
join	spare_regs_aoi21_2	B	u_regs._0396_	spare_regs_low_2
drive	spare_regs_aoi21_2	Y	eco2_read_data_n_1	-
join	spare_regs_inv_11	A	eco2_read_data_n_1	spare_regs_low_1
drive	spare_regs_inv_11	Y	eco2_read_data_1	-

# read data bit 2
join	spare_regs_aoi21_1	A1	eco2_mask_read_buffered	spare_regs_low_0
join	spare_regs_aoi21_1	A2	eco2_mask_2	spare_regs_low_0
join	spare_regs_aoi21_1	B	u_regs._0404_	spare_regs_low_0
drive	spare_regs_aoi21_1	Y	eco2_read_data_n_2	-
join	spare_regs_inv_6	A	eco2_read_data_n_2	spare_regs_low_1
drive	spare_regs_inv_6	Y	eco2_read_data_2	-

# read data bit 3
join	spare_regs_aoi21_3	A1	eco2_mask_read_buffered	spare_regs_low_0
join	spare_regs_aoi21_3	A2	eco2_mask_3	spare_regs_low_0
join	spare_regs_aoi21_3	B	u_regs._0413_	spare_regs_low_0
drive	spare_regs_aoi21_3	Y	eco2_read_data_n_3	-
join	spare_regs_inv_4	A	eco2_read_data_n_3	spare_regs_low_0
drive	spare_regs_inv_4	Y	eco2_read_data_3	-

# no-register flag
join	spare_regs_inv_7	A	u_regs._1602_	spare_regs_low_3
drive	spare_regs_inv_7	Y	eco2_no_register_n	-
join	spare_regs_nor2_0	A	eco2_no_register_n	spare_regs_low_3
join	spare_regs_nor2_0	B	eco2_mask_address	spare_regs_low_3
drive	spare_regs_nor2_0	Y	eco2_no_register	-

# mask flops on the free clk leaf, spliced into the chain after access_done
join	spare_regs_sdfh_0	CLK	clknet_leaf_51_clk	spare_regs_low_2
join	spare_regs_sdfh_0	D	eco2_mask_next_3	spare_regs_low_2
join	spare_regs_sdfh_0	SE	net101407	spare_regs_low_2
join	spare_regs_sdfh_0	SI	_1863_	spare_regs_low_2
drive	spare_regs_sdfh_0	QN	eco2_mask_n_3	-
join	spare_regs_sdfh_2	CLK	clknet_leaf_51_clk	spare_regs_low_0
join	spare_regs_sdfh_2	D	eco2_mask_next_0	spare_regs_low_0
join	spare_regs_sdfh_2	SE	net101407	spare_regs_low_0
join	spare_regs_sdfh_2	SI	eco2_mask_n_3	spare_regs_low_0
drive	spare_regs_sdfh_2	QN	eco2_mask_n_0	-
join	spare_regs_sdfh_1	CLK	clknet_leaf_51_clk	spare_regs_low_2
join	spare_regs_sdfh_1	D	eco2_mask_next_2	spare_regs_low_2
join	spare_regs_sdfh_1	SE	net101407	spare_regs_low_2
join	spare_regs_sdfh_1	SI	eco2_mask_n_0	spare_regs_low_2
drive	spare_regs_sdfh_1	QN	eco2_mask_n_2	-
join	spare_regs_sdfh_3	CLK	clknet_leaf_51_clk	spare_regs_low_3
join	spare_regs_sdfh_3	D	eco2_mask_next_1	spare_regs_low_3
join	spare_regs_sdfh_3	SE	net101407	spare_regs_low_3
join	spare_regs_sdfh_3	SI	eco2_mask_n_2	spare_regs_low_3
drive	spare_regs_sdfh_3	QN	eco2_mask_n_1	-

# existing pins moved to the new nets
move	u_ring.waiting$_DFFE_PP_	SI	eco2_mask_n_1	_1863_
move	u_regs._1678_	A	eco2_status_term_0	net113116
move	u_regs._1678_	B	eco2_status_term_1	u_regs._0607_
move	u_regs._1678_	C	eco2_status_term_2	u_regs._0003_
move	u_regs._1678_	D	eco2_status_term_3	net113120
move	u_regs.access_read_data[0]$_DFF_P_	D	eco2_read_data_0	u_regs._0389_
move	u_regs.access_read_data[1]$_DFF_P_	D	eco2_read_data_1	u_regs._0396_
move	u_regs.access_read_data[2]$_DFF_P_	D	eco2_read_data_2	u_regs._0404_
move	u_regs.access_read_data[3]$_DFF_P_	D	eco2_read_data_3	u_regs._0413_
move	u_regs.access_no_register$_DFF_P_	D	eco2_no_register	u_regs._1602_
