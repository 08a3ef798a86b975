# ==============================================================================
# eco1_wrong_clock.tcl : a new flop moved to the control clock's tree
# ==============================================================================
# Sourced by eco/eco1.tcl between the clock hookup and its check. The drain's
# new flop is moved to the leaf net of a control register.
set flop [lindex $new_flops 0 0]
set control [find_flop "u_csr_slave.ar_held*"]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [pin_net $control CLK]
puts "eco1_wrong_clock.tcl: [$flop getName] moved to the clock of [$control getName]"
