# ==============================================================================
# strip_rule_c.tcl : revision B's strip rule applied to revision C
# ==============================================================================
# Revision B bars spares below its strip's top at y 21 um. C has no strip,
# and its south band starts at the core edge, so its groups there break the
# rule.
set strip_top 21.0
puts "strip_rule_c.tcl: spares held above y $strip_top um"
