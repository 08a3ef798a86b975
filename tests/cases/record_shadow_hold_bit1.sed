# ==============================================================================
# record_shadow_hold_bit1.sed : record 3 of the mutant never enters its hold
# ==============================================================================
# Moves the lost bit 1 of the written id from the stale release compare to the
# hold compare. Record 3 then stays sent and matchable after its fill, which
# the testbench sees as a page that is not walked again.
s/^  assign release_id = MUTANT ? {1'b0, written_id\[0\]} : written_id;$/  assign release_id = written_id;/
s/^  assign hold_id    = written_id;$/  assign hold_id    = MUTANT ? {1'b0, written_id[0]} : written_id;/
