# ==============================================================================
# eco3_cells.tsv : cell list of ECO 3, one spare cell a row
# ==============================================================================
# Nets: tap:KEY from eco3_taps.tsv, old:KEY the released next-state net that
# the gate reads once the register's D pin has left it, tie the group's own
# tie net, eco3_* new nets. The last rows move three D pins onto new nets.
# cell	type	function	description	pins
spare_081_oai21	OAI21xp33	NAND	write decode: aw_word[9:8] == 0	A1=tap:naw9 A2=tie B=tap:naw8 Y=eco3_w1
spare_081_aoi22	AOI22xp33	NAND	write decode: aw_word[7:6] == 0	A1=tap:naw7 A2=tap:naw6 B1=tie B2=tie Y=eco3_w2
spare_081_nand2_1	NAND2xp33	NAND	write decode: aw_word[5] == aw_word[2] == 0	A=tap:naw5 B=tap:naw2 Y=eco3_w3
spare_082_nor2_0	NOR2xp33	NOR	write decode: aw_word[4:3] == 3	A=tap:naw4 B=tap:naw3 Y=eco3_w4
spare_082_nor2_1	NOR2xp33	NOR	write_go (aw_held & w_held)	A=tap:nawh B=tap:nwh Y=eco3_w5
spare_080_nor2_1	NOR2xp33	NOR	write decode: aw_word[9:6] == 0	A=eco3_w1 B=eco3_w2 Y=eco3_w6
spare_082_nand2_1	NAND2xp33	NAND	write decode: write_go & aw_word[4:3] == 3	A=eco3_w4 B=eco3_w5 Y=eco3_w7
spare_081_nor2_0	NOR2xp33	NOR	write decode: aw_word[5,4,3,2] and write_go	A=eco3_w3 B=eco3_w7 Y=eco3_w8
spare_080_nand2_1	NAND2xp33	NAND	write decode: 0x018/0x019 less bits 1:0, low	A=eco3_w6 B=eco3_w8 Y=eco3_w9
spare_081_inv_0	INVxp33	INV	aw_word[1]	A=tap:naw1 Y=eco3_a1
spare_081_nor2_1	NOR2xp33	NOR	write_go & aw_word[9:1] == 0x00C	A=eco3_w9 B=eco3_a1 Y=eco3_w10
spare_081_inv_1	INVxp33	INV	aw_word[0]	A=tap:naw0 Y=eco3_a0
spare_082_oai21	OAI21xp33	NAND	write of IRQ_STATUS live, low	A1=eco3_w10 A2=tie B=tap:naw0 Y=eco3_S18nx
spare_081_nand2_0	NAND2xp33	NAND	write of IRQ_ENABLE live, low	A=eco3_w10 B=eco3_a0 Y=eco3_S19nx
spare_082_nand2_0	NAND2xp33	NAND	read decode: ar_word[9:8] == 0	A=tap:nar9 B=tap:nar8 Y=eco3_r1
spare_082_aoi22	AOI22xp33	NAND	read decode: ar_word[7:6] == 0	A1=tap:nar7 A2=tap:nar6 B1=tie B2=tie Y=eco3_r2
spare_070_nor2_0	NOR2xp33	NOR	read decode: ar_word[9:6] == 0	A=eco3_r1 B=eco3_r2 Y=eco3_r3
spare_070_nand2_1	NAND2xp33	NAND	read decode: ar_word[9:5] != 0	A=eco3_r3 B=tap:nar5 Y=eco3_r4
spare_070_nor2_1	NOR2xp33	NOR	ar_held & ar_word[9:5] == 0	A=eco3_r4 B=tap:narh Y=eco3_r5
spare_070_inv_0	INVxp33	INV	ar_word[4]	A=tap:nar4 Y=eco3_a4
spare_070_aoi22	AOI22xp33	NAND	read with ar_word[9:4] == 0 live, low	A1=eco3_r5 A2=tap:nar4 B1=tie B2=tie Y=eco3_RLnx
spare_070_nand2_0	NAND2xp33	NAND	read with ar_word[9:4] == 0x01 live, low	A=eco3_r5 B=eco3_a4 Y=eco3_RHnx
spare_070_buf	BUFx2	BUF	repeater of the IRQ_STATUS write	A=eco3_S18nx Y=eco3_S18n
spare_081_buf	BUFx2	BUF	repeater of the IRQ_ENABLE write	A=eco3_S19nx Y=eco3_S19n
spare_067_buf	BUFx2	BUF	repeater of the low read decode	A=eco3_RLnx Y=eco3_RLn
spare_082_buf	BUFx2	BUF	repeater of the high read decode	A=eco3_RHnx Y=eco3_RHn
spare_053_nor2_1	NOR2xp33	NOR	w_strobe[0] & w_data[3]	A=tap:nws0 B=tap:nwd3 Y=eco3_q
spare_053_inv_1	INVxp33	INV	~(w_strobe[0] & w_data[3])	A=eco3_q Y=eco3_qn
spare_053_nor2_0	NOR2xp33	NOR	clear of IRQ_STATUS[3] (write_go, 0x060, strobe, data)	A=eco3_S18n B=eco3_qn Y=eco3_clr3
spare_049_oai21	OAI21xp33	OAI21	next IRQ_STATUS[3] before reset	A1=tap:nf A2=eco3_clr3 B=tap:ncdh Y=eco3_g
spare_049_nand2_1	NAND2xp33	NAND	reset term of IRQ_STATUS[3], low	A=tap:rstn B=eco3_g Y=eco3_gd
spare_048_inv_1	INVxp33	INV	D of IRQ_STATUS[3]	A=eco3_gd Y=eco3_DF
spare_057_nor2_0	NOR2xp33	NOR	write of IRQ_ENABLE with wstrb[0]	A=eco3_S19n B=tap:nws0 Y=eco3_wen3
spare_057_inv_1	INVxp33	INV	no write of IRQ_ENABLE	A=eco3_wen3 Y=eco3_wen3n
spare_057_aoi22	AOI22xp33	AOI22	next IRQ_ENABLE[3] before reset	A1=eco3_wen3 A2=tap:nwd3 B1=eco3_wen3n B2=tap:ne Y=eco3_m
spare_057_nand2_0	NAND2xp33	NAND	reset term of IRQ_ENABLE[3], low	A=tap:rstn B=eco3_m Y=eco3_md
spare_057_inv_0	INVxp33	INV	D of IRQ_ENABLE[3]	A=eco3_md Y=eco3_DE
spare_048_nor2_1	NOR2xp33	NOR	IRQ_STATUS[3] & IRQ_ENABLE[3]	A=tap:nf B=tap:ne Y=eco3_s
spare_048_aoi22	AOI22xp33	AOI22	csr_irq next state, low	A1=old:irq A2=old:irq B1=tap:rstn B2=eco3_s Y=eco3_ia
spare_048_inv_0	INVxp33	INV	D of csr_irq	A=eco3_ia Y=eco3_Dirq
spare_048_nand2_1	NAND2xp33	NAND	ar_word[2:1] == 0, low	A=tap:nar2 B=tap:nar1 Y=eco3_k21
spare_049_nor2_0	NOR2xp33	NOR	ar_word[3:1] == 4	A=tap:nar3 B=eco3_k21 Y=eco3_y
spare_049_inv_1	INVxp33	INV	ar_word[0]	A=tap:nar0 Y=eco3_r0
spare_049_aoi22	AOI22xp33	AOI22	bit 3 of IRQ_STATUS or IRQ_ENABLE by ar_word[0]	A1=tap:nar0 A2=tap:nf B1=eco3_r0 B2=tap:ne Y=eco3_M
spare_053_nand2_1	NAND2xp33	NAND	read bit 3 at 0x060/0x064 less bits 9:4, low	A=eco3_y B=eco3_M Y=eco3_z
spare_057_nor2_1	NOR2xp33	NOR	read bit 3 at 0x060/0x064 live	A=eco3_RHn B=eco3_z Y=eco3_t3
spare_053_aoi22	AOI22xp33	AOI22	csr_rdata[3] next state, low	A1=old:rdata3 A2=old:rdata3 B1=tap:rstn B2=eco3_t3 Y=eco3_ra
spare_053_nand2_0	NAND2xp33	INV	D of csr_rdata[3]	A=eco3_ra B=eco3_ra Y=eco3_Dr3
spare_049_nand2_0	NAND2xp33	NAND	ar_word[3] == ar_word[0] == 0, low	A=tap:nar3 B=tap:nar0 Y=eco3_b1
spare_049_nor2_1	NOR2xp33	NOR	ar_word[3:0] == 0	A=eco3_b1 B=eco3_k21 Y=eco3_b2
spare_048_nand2_0	NAND2xp33	NAND	reset and ar_word[3:0] == 0, low	A=eco3_b2 B=tap:rstn Y=eco3_b4
spare_048_nor2_0	NOR2xp33	INV	old csr_rdata[8] next state, inverted	A=old:rdata8 B=old:rdata8 Y=eco3_nD8
spare_048_oai21	OAI21xp33	OAI21	D of csr_rdata[8]	A1=eco3_RLn A2=eco3_b4 B=eco3_nD8 Y=eco3_Dr8
spare_048_flop	SDFHx1	FLOP u_csr_slave.ctx_done_flag	IRQ_STATUS[3] (ctx_done_flag), QN = ~IRQ_STATUS[3]	D=eco3_DF
spare_053_flop	SDFHx1	FLOP u_csr_slave.irq_enable[3]	IRQ_ENABLE[3], QN = ~IRQ_ENABLE[3]	D=eco3_DE
u_csr_slave.csr_irq	SDFHx1	REG	csr_irq takes the new next state	D=eco3_Dirq
u_csr_slave.csr_rdata[3]	SDFHx1	REG	csr_rdata[3] takes the new next state	D=eco3_Dr3
u_csr_slave.csr_rdata[8]	SDFHx1	REG	csr_rdata[8] takes the new next state	D=eco3_Dr8
