# ============================================================================
# iommu_common.toml : models, scan, structure and crossings of iommu
# ============================================================================
# Shared by both revisions and the 1.25 GHz grade, whose configurations include it.

# ----------------------------------------------------------------------------
# Macros and their behavioural models
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The RTL has the scan ports, with the outputs tied low. The layout swaps in
# scan flops after the floorplan and stitches the chains by location after
# the first global placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what = "constant_output"
names = ["mem_arlen", "mem_arsize", "mem_arburst"]
reason = "every read fetches one 128-byte group as an incrementing burst of four 32-byte beats"

[[allow]]
what = "unread_input"
names = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]",
         "mem_rdata[3]", "mem_rdata[4]", "mem_rdata[5]", "mem_rdata[6]", "mem_rdata[7]", "mem_rdata[8]",
         "mem_rdata[9]", "mem_rdata[10]", "mem_rdata[11]", "mem_rdata[12]", "mem_rdata[13]", "mem_rdata[14]",
         "mem_rdata[15]", "mem_rdata[68]", "mem_rdata[69]", "mem_rdata[70]", "mem_rdata[71]",
         "mem_rdata[112]", "mem_rdata[113]", "mem_rdata[114]", "mem_rdata[115]", "mem_rdata[116]",
         "mem_rdata[117]", "mem_rdata[118]", "mem_rdata[119]", "mem_rdata[120]", "mem_rdata[121]",
         "mem_rdata[122]", "mem_rdata[123]", "mem_rdata[124]", "mem_rdata[125]", "mem_rdata[126]",
         "mem_rdata[127]", "mem_rdata[131]", "mem_rdata[132]", "mem_rdata[133]", "mem_rdata[134]",
         "mem_rdata[135]", "mem_rdata[136]", "mem_rdata[137]", "mem_rdata[138]", "mem_rdata[139]",
         "mem_rdata[140]", "mem_rdata[141]", "mem_rdata[142]", "mem_rdata[143]", "mem_rdata[196]",
         "mem_rdata[197]", "mem_rdata[198]", "mem_rdata[199]", "mem_rdata[240]", "mem_rdata[241]",
         "mem_rdata[242]", "mem_rdata[243]", "mem_rdata[244]", "mem_rdata[245]", "mem_rdata[246]",
         "mem_rdata[247]", "mem_rdata[248]", "mem_rdata[249]", "mem_rdata[250]", "mem_rdata[251]",
         "mem_rdata[252]", "mem_rdata[253]", "mem_rdata[254]", "mem_rdata[255]"]
reason = "the registers are 32-bit words, so the byte offset is ignored, and the reserved bits of each table entry (15:3, 71:68 and 127:112 of each 128-bit entry) are ignored"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset pin into its two-stage synchronizer, asserted at once and released on clk"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_ctl_reset_sync.stage1", "u_ctl_reset_sync.stage2"]
modes = ["func"]
reason = "the control reset pin into its two-stage synchronizer, asserted at once and released on ctl_clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = """The synchronizer's asynchronous set asserts the core reset at once, which closes the request, \
response and memory handshakes within the cycle, as the interface specification requires. The registers behind \
those gates either reset synchronously on the same signal or hold payload that a valid bit under reset qualifies. \
A reset lasts at least 4 core cycles and is released only through the synchronizer, so a register that goes \
metastable at the first edge is reset or overwritten before the release."""
