# ==============================================================================
# iommu_fast_synth.sdc : handshake budget for synthesis, 1.25 GHz grade
# ==============================================================================
# Read by synthesis after iommu_fast_func.sdc, and by no later stage.

# ------------------------------------------------------------------------------
# Request handshake
# ------------------------------------------------------------------------------
# After placement the port buffers take about 45 ps of the path from req_valid
# and req_page[p*36] to req_ready, and derates on the clock latency at the
# reference register about 35 ps more. Synthesis sees neither, so it gets each
# port delay 40 ps longer than the specification's 320 ps.
set_input_delay -clock clk -max 360 [get_ports {req_valid[*] req_page[0] req_page[36] req_page[72] req_page[108]}]
set_output_delay -clock clk -max 360 [get_ports {req_ready[*]}]
