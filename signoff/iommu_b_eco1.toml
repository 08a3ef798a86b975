# ============================================================================
# iommu_b_eco1.toml : sign-off configuration of revision B with ECO 1
# ============================================================================
include = ["signoff/iommu.limits.toml", "signoff/iommu_modes.toml", "signoff/iommu_common.toml", "signoff/iommu_eco1_common.toml",
           "signoff/iommu_b_bumps.toml"]
name = "iommu-b-eco1"

[files]
synth = "build/eco1/1_synth.v"
def = "build/iommu_b_eco1/6_final.def"
gds = "build/iommu_b_eco1/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen against release 1.0 of revision B
# ----------------------------------------------------------------------------
[frozen]
start = "build/iommu_b/6_final.def"
keep = ["ports", "pins", "outline", "clock_tree", "placement"]
except = ["u_fault_log.entry[*][72]$_DFFE_PP_", "u_miss_handler.flt_write$_DFFE_PP_"]
reason = """a functional ECO on the released layout adds cells and moves none; the excepted cells are the 17 flops \
that the patch adds (the access type of each fault log entry and of the drain's record), which join the clock tree \
as new sinks on the leaf nets of their neighbouring registers"""

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------
# At most 0.5% of release 1.0's 94,546 standard cells may move, as in revision A.
[[goal]]
figure = "cells_moved"
max = 472

[[goal]]
figure = "die_area_um2"
max = 67452

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"
