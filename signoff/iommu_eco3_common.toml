# ============================================================================
# iommu_eco3_common.toml : patched design and planted faults of ECO 3
# ============================================================================
# Shared by both patched revisions, whose configurations include it.
design = "eco/eco3_design.json"

# ----------------------------------------------------------------------------
# Planted faults of ECO 1
# ----------------------------------------------------------------------------
# ECO 1's patches name build/eco1/src, which the 1.3 bench does not read, so
# each is repeated against the patched copy under build/eco3/src. The version
# fault of ECO 1 no longer applies and is replaced by the one below.
[[fault]]
patch = "tests/cases/eco3_fault_eco1_bank_swap.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco3_fault_eco1_drain_entry.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco3_fault_eco1_info_tied.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Planted faults of ECO 3
# ----------------------------------------------------------------------------
[[fault]]
patch = "tests/cases/eco3_fault_standing_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco3_fault_clear_by_bit2.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco3_fault_enable_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco3_fault_version.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco3_fault_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco3_fault_held_read.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco3_fault_core_reset_clears.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco3_fault_dropped_sets.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco3_fault_control_reset_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco3_fault_enable_narrow.patch"
fails = "bench"
