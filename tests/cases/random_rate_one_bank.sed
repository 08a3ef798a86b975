# ==============================================================================
# random_rate_one_bank.sed : the random run's rate window on bank 0 only
# ==============================================================================
# The resident pool alternates banks, so even entries are all on bank 0. The
# rate then falls to about 1,000 per 1,000 cycles, below the band.
s/push(p, list\[draw(list.size())\], draw(100) < write_percent);/push(p, list[2 * draw(list.size() \/ 2)], draw(100) < write_percent);/
