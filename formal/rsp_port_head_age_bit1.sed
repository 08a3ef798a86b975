# ==============================================================================
# rsp_port_head_age_bit1.sed : head_age bit 1 inverted at its flip-flop output
# ==============================================================================
# The register keeps its value in head_age_q, and every reader sees it through
# the inverter, as when the flip-flop's Q pin is inverted.
s/^\(  logic \[4:0\] head_age\);$/\1_q;\n\1;\n  assign head_age = head_age_q ^ 5'b00010;/
s/head_age <= /head_age_q <= /
