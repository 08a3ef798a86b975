# ============================================================================
# iommu_b.toml : sign-off configuration of revision B
# ============================================================================
include = ["signoff/iommu.limits.toml", "signoff/iommu_modes.toml", "signoff/iommu_common.toml", "signoff/iommu_b_bumps.toml"]
name = "iommu-b"
design = "design.json"

[files]
synth = "build/iommu/1_synth.v"
def = "build/iommu_b/6_final.def"
gds = "build/iommu_b/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen against revision A
# ----------------------------------------------------------------------------
# Revision B is cut from revision A's routed layout in revision A's frame. Its
# netlist may differ only as the logic rule allows, every port stays, and the
# south pins keep their edge and order. The west, north and notch pins and the
# macros are held by the project's pin comparison, since the south pins and
# the strip's supply straps do move.
[frozen]
start = "build/iommu/6_final.def"
keep = ["ports", "logic", "pin_order"]
reason = "the specification freezes the netlist up to equivalence and the order of the south pins for the reduced outline"

# ----------------------------------------------------------------------------
# Goals of revision B
# ----------------------------------------------------------------------------
# At most a quarter of revision A's 94,546 standard cells may move.
[[goal]]
figure = "cells_moved"
max = 23636

# The 308 x 240 um box less the 21 um strip along the south edge
[[goal]]
figure = "die_area_um2"
max = 67452
