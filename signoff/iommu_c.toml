# ============================================================================
# iommu_c.toml : sign-off configuration of revision C, the rectangle
# ============================================================================
include = ["signoff/iommu_c.limits.toml", "signoff/iommu_modes.toml", "signoff/iommu_common.toml",
           "signoff/iommu_c_bumps.toml"]
name = "iommu-c"
design = "c/design.json"

# The release's modes: functional at 851 ps and scan shift at 10 ns. Revision
# C's pin sides are floorplan settings and change no constraint.

[files]
synth = "build/iommu_c/1_synth.v"
def = "build/iommu_c/6_final.def"
gds = "build/iommu_c/6_final.gds"
