# ---------------------------------------------------------------------------
# spare_map.tsv  ring reply change mapped onto release 1.3 spares
# ---------------------------------------------------------------------------
edit	instance	pin	net	was

# synchronized request inverted, so that the flop's own output takes no
# long wire
join	spare_regs_xnor2_0	A	net112697	spare_regs_low_1
keep	spare_regs_xnor2_0	B	spare_regs_low_1	spare_regs_low_1
drive	spare_regs_xnor2_0	Y	ring_request_low	-

# acknowledge and synchronized request both up
join	spare_regs_nor2_6	A	net113454	spare_regs_low_1
join	spare_regs_nor2_6	B	ring_request_low	spare_regs_low_1
drive	spare_regs_nor2_6	Y	ring_acknowledge_held	-

# clear term of the acknowledge in a core reset, off while the pair is up
join	spare_regs_nor2_7	A	net102436	spare_regs_low_0
join	spare_regs_nor2_7	B	ring_acknowledge_held	spare_regs_low_0
drive	spare_regs_nor2_7	Y	ring_acknowledge_clear	-
move	u_ring._424_	B	ring_acknowledge_clear	u_wdata._2606_
