# ==============================================================================
# eco3_taps.tsv : nets that ECO 3 taps, found by register name
# ==============================================================================
# key	register	pin	value on the net
naw0	u_csr_slave.aw_word[0]	QN	~aw_word[0]
naw1	u_csr_slave.aw_word[1]	QN	~aw_word[1]
naw2	u_csr_slave.aw_word[2]	QN	~aw_word[2]
naw3	u_csr_slave.aw_word[3]	QN	~aw_word[3]
naw4	u_csr_slave.aw_word[4]	QN	~aw_word[4]
naw5	u_csr_slave.aw_word[5]	QN	~aw_word[5]
naw6	u_csr_slave.aw_word[6]	QN	~aw_word[6]
naw7	u_csr_slave.aw_word[7]	QN	~aw_word[7]
naw8	u_csr_slave.aw_word[8]	QN	~aw_word[8]
naw9	u_csr_slave.aw_word[9]	QN	~aw_word[9]
nawh	u_csr_slave.aw_held	QN	~aw_held
nwh	u_csr_slave.w_held	QN	~w_held
nar0	u_csr_slave.ar_word[0]	QN	~ar_word[0]
nar1	u_csr_slave.ar_word[1]	QN	~ar_word[1]
nar2	u_csr_slave.ar_word[2]	QN	~ar_word[2]
nar3	u_csr_slave.ar_word[3]	QN	~ar_word[3]
nar4	u_csr_slave.ar_word[4]	QN	~ar_word[4]
nar5	u_csr_slave.ar_word[5]	QN	~ar_word[5]
nar6	u_csr_slave.ar_word[6]	QN	~ar_word[6]
nar7	u_csr_slave.ar_word[7]	QN	~ar_word[7]
nar8	u_csr_slave.ar_word[8]	QN	~ar_word[8]
nar9	u_csr_slave.ar_word[9]	QN	~ar_word[9]
narh	u_csr_slave.ar_held	QN	~ar_held
nws0	u_csr_slave.w_strobe[0]	QN	~w_strobe[0]
nwd3	u_csr_slave.w_data[3]	QN	~w_data[3]
ncdh	u_maintenance.ctx_done_hold	QN	~ctx_done_hold
nf	spare_048_flop	QN	~IRQ_STATUS[3]
ne	spare_053_flop	QN	~IRQ_ENABLE[3]
rstn	u_ctl_reset_sync.stage2	structure	~ctl_reset = test_mode ? ctl_rst_n : stage2
old:irq	u_csr_slave.csr_irq	D	next state of csr_irq in release 1.2
old:rdata3	u_csr_slave.csr_rdata[3]	D	next state of csr_rdata[3] in release 1.2
old:rdata8	u_csr_slave.csr_rdata[8]	D	next state of csr_rdata[8] in release 1.2
