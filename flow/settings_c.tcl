# ==============================================================================
# settings_c.tcl : layout settings of revision C, the 272 x 219 um rectangle
# ==============================================================================
# Sourced at the end of settings.tcl when FLOW_GRADE is c. The region
# widths and densities are derived in the design plan's section on revision C.

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# A rectangle: no notch, so the east leg and the notch channel become one
# full-height east column.
set die_width      272.0
set die_height     219.0
set notch_width    0.0
set notch_height   0.0
set notch_x        $die_width
set notch_y        $die_height

# Regions (um). There is no revision B strip: the south band starts at the
# core edge, and the walker strip runs from the core edge to the north band.
# The walker strip gives 6 um of revision A's 46 to the east column.
set strip_top      $core_margin
set strip_region   0
set south_band_top 26.0
set walker_right   40.0
set north_band_y   208.0
set handshake_box  {126.5 1.08 145.5 14.0}

# Macros: the slice rows of revision A, 18 um lower; both context arrays
# upright in the east column at the height of the inner slice rows, pins
# west; the replacement arrays at the top of the south band, under the VSS
# bump row at y 22.5.
set bank_x         {42.0 127.0}
set slice_rows_y   {27.0 70.0 122.0 165.0}
set context_x      {222.0 222.0}
set context_y      {70.0 122.0}
set replacement_y  19.0

# Pins: responses on the east edge, the request handshake group at the
# middle of the south edge, the AXI4 read port over the west edge.
set response_edge     east
set response_pin_span {2.0 217.0}
set request_middle_x  136.0
set memory_pin_span   {2.0 217.0}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# Revision B's two additions, drawn by the grid script: M9 straps of both
# rails at half pitch from the core edge to above the VDD bump row at
# y 47.5, and two more M6 pairs across each small array.
set south_m9_top   60.0
set array_m6_pairs 1

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Release 1.2's groups, placed after placement and before the tree as the
# 1.25 GHz grade places them; no strip rule. The credit counters' keep-out
# leaves out the reset's distribution, which their fan-in reached eight
# levels deep: its buffers in the way channels left no room for a group
# within 30 um. The channel rows that the floorplan keeps are freed for the
# groups.
set spare_groups   1
set spare_guard_reset   0
set spare_reserved_free 1

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# With the release's guard band of 1.5 ps, C's models read the hold of the
# output ports up to 3.2 ps optimistic against the routed block.
set view_guard     5.0
