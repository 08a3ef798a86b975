# ============================================================================
# iommu_eco1_common.toml : patched design and planted faults of ECO 1
# ============================================================================
# Shared by both patched revisions, whose configurations include it.
design = "eco/eco1_design.json"

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Each patch applies to the patched copy under build/eco1/src.
[[fault]]
patch = "tests/cases/eco1_fault_bank_swap.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco1_fault_drain_entry.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco1_fault_info_tied.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco1_fault_version.patch"
fails = "bench"
