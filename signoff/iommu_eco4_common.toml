# ============================================================================
# iommu_eco4_common.toml : patched design and planted faults of ECO 4
# ============================================================================
# Shared by revisions A and B with ECO 4, whose configurations include it.
design = "eco/eco4_design.json"

# ----------------------------------------------------------------------------
# Planted faults of ECO 1 and ECO 3
# ----------------------------------------------------------------------------
# The earlier patches name build/eco3/src, which the ECO 4 bench does not read,
# so each is repeated against the patched copy under build/eco4/src. The
# version fault of ECO 3 no longer applies and is replaced by the one below.
[[fault]]
patch = "tests/cases/eco4_fault_eco1_bank_swap.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco4_fault_eco1_drain_entry.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco4_fault_eco1_info_tied.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco4_fault_standing_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco4_fault_clear_by_bit2.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco4_fault_enable_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco4_fault_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco4_fault_held_read.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco4_fault_core_reset_clears.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco4_fault_dropped_sets.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco4_fault_control_reset_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco4_fault_enable_narrow.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Planted faults of ECO 4
# ----------------------------------------------------------------------------
[[fault]]
patch = "tests/cases/eco4_fault_version.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco4_fault_stale_link_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco4_fault_count_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco4_fault_sweep_moves.patch"
fails = "bench"
