# ============================================================================
# iommu_eco4.toml : sign-off configuration of revision A, release 1.6
# ============================================================================
include = ["signoff/iommu.limits.toml", "signoff/iommu_modes.toml", "signoff/iommu_common.toml", "signoff/iommu_eco4_common.toml",
           "signoff/iommu_bumps.toml"]
name = "iommu-a-eco4"

[files]
synth = "build/eco4/1_synth.v"
def = "build/iommu_eco4/6_final.def"
gds = "build/iommu_eco4/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen against the released layout
# ----------------------------------------------------------------------------
[frozen]
start = "build/iommu_eco3/6_final.def"
keep = ["ports", "pins", "outline", "clock_tree", "placement"]
except = ["u_miss_handler.prior_stale[*]$_DFF_P_", "u_miss_handler.walk_moved[*]$_DFF_P_", "u_maintenance.moved_late[*]$_DFF_P_"]
reason = """a functional ECO on the released layout adds cells and moves none; the excepted cells are the six \
flops that the patch adds (each bank's marked-walk bit of the record before, and each bank's moved request in the \
miss handler and again beside the counts), which join the clock tree as new sinks on the leaf nets of their \
neighbouring registers"""

# ----------------------------------------------------------------------------
# Goals of the change
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "die_area_um2"
max = 73920

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"
