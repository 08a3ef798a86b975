# ============================================================================
# iommu_eco2.toml : sign-off configuration of revision A with spare cells
# ============================================================================
include = ["signoff/iommu.limits.toml", "signoff/iommu_modes.toml", "signoff/iommu_common.toml", "signoff/iommu_eco1_common.toml",
           "signoff/iommu_bumps.toml"]
name = "iommu-a-eco2"

[files]
synth = "build/eco1/1_synth.v"
def = "build/iommu_eco2/6_final.def"
gds = "build/iommu_eco2/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen against release 1.1 of revision A
# ----------------------------------------------------------------------------
[frozen]
start = "build/iommu_eco1/6_final.def"
keep = ["ports", "pins", "outline", "clock_tree", "placement"]
except = ["spare_*_flop"]
reason = """spare cells for metal-only fixes are added where cells are free to stand and no released cell moves; \
the excepted cells are the spare scan flops, which join the clock tree as new sinks on the leaf nets of the \
registers they stand in front of in the scan chains"""

# ----------------------------------------------------------------------------
# Goals of the change
# ----------------------------------------------------------------------------
# At most 0.5% of release 1.1's 94,674 standard cells may move.
[[goal]]
figure = "cells_moved"
max = 473

[[goal]]
figure = "die_area_um2"
max = 73920

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
