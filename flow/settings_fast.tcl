# ==============================================================================
# settings_fast.tcl : layout settings of the 1.25 GHz grade
# ==============================================================================
# Sourced at the end of settings.tcl when FLOW_GRADE is fast.

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Revision B is not cut from this grade, so the strip below its edge takes
# logic, and the handshake's gates stand right at their pins.
set strip_region   0
set handshake_box  {145.0 1.08 164.0 14.0}
set pin_table      [file join [file dirname [info script]] .. fast pins_revision_a.tsv]

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# The 83 groups of release 1.2 stand from the floorplan on, so the clock tree
# is built for their flops and hold repair keeps out of their channel rows.
set spare_groups   1

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# With the release's guard band of 1.5 ps the grade's models read output
# hold up to 0.63 ps optimistic against the routed block.
set view_guard     3.0
