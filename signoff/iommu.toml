# ============================================================================
# iommu.toml : sign-off configuration of revision A
# ============================================================================
include = ["signoff/iommu.limits.toml", "signoff/iommu_modes.toml", "signoff/iommu_common.toml", "signoff/iommu_bumps.toml"]
name = "iommu-a"
design = "design.json"

[files]
synth = "build/iommu/1_synth.v"
def = "build/iommu/6_final.def"
gds = "build/iommu/6_final.gds"
