# ==============================================================================
# eco3_renamed_tap.tcl : a tap register under another name
# ==============================================================================
# Sourced by eco/eco3.tcl: the write address register's top bit takes the
# name that another synthesis could give it, so its tap can't be found.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_csr_slave.aw_word\\\[9\\\]$*} [$inst getName]]} { $inst rename {u_csr_slave.aw_word_9_reg} }
}
