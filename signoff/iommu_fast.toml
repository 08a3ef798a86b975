# ============================================================================
# iommu_fast.toml : sign-off configuration of the 1.25 GHz grade
# ============================================================================
include = ["signoff/iommu_fast.limits.toml", "signoff/iommu_common.toml", "signoff/iommu_bumps.toml"]
name = "iommu-a-fast"
design = "fast/design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# Scan shift keeps the release's 10 ns tester clock and constraints.
[[mode]]
name = "func"
sdc = ["constraints/iommu_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iommu_shift.sdc"]

[files]
synth = "build/iommu_fast/1_synth.v"
def = "build/iommu_fast/6_final.def"
gds = "build/iommu_fast/6_final.gds"
