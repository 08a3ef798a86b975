# ============================================================================
# iommu_modes.toml : modes of the released revisions
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/iommu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iommu_shift.sdc"]
