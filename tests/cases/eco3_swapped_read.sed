# ==============================================================================
# eco3_swapped_read.sed : the read of bit 3 with its two offsets swapped
# ==============================================================================
# Applied to eco/eco3_cells.tsv: 0x060 reads the enable and 0x064 the status.
s/A1=tap:nar0 A2=tap:nf B1=eco3_r0 B2=tap:ne/A1=eco3_r0 A2=tap:nf B1=tap:nar0 B2=tap:ne/
