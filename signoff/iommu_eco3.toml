# ============================================================================
# iommu_eco3.toml : sign-off configuration of revision A, release 1.3
# ============================================================================
include = ["signoff/iommu.limits.toml", "signoff/iommu_modes.toml", "signoff/iommu_common.toml", "signoff/iommu_eco3_common.toml",
           "signoff/iommu_bumps.toml"]
name = "iommu-a-eco3"

[files]
synth = "build/eco3/1_synth.v"
def = "build/iommu_eco3/6_final.def"
gds = "build/iommu_eco3/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen against release 1.2 of revision A
# ----------------------------------------------------------------------------
[frozen]
start = "build/iommu_eco2/6_final.def"
keep = ["base_layers", "ports", "pins", "outline", "clock_tree"]
reason = """the context-write interrupt is wired from spare cells that release 1.2 placed, in metal only: \
every cell, fill cell and clock-tree sink stays where it stands; logic and netlist are left out because the \
function changes, and equivalence proves the routed netlist against the patched RTL's synthesis"""

# ----------------------------------------------------------------------------
# Goals of the change
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "die_area_um2"
max = 73920

[[goal]]
figure = "nets_rerouted"
