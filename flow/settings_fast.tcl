# ==============================================================================
# settings_fast.tcl : layout settings of the 1.25 GHz grade
# ==============================================================================
# Sourced at the end of settings.tcl when FLOW_GRADE is fast.
