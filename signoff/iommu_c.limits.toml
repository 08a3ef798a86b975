# Karonga-IOMMU: limits of the specification for revision C, the rectangular outline
kind = "block"
kit = "asap7"
cells = 160000                 # ceiling: twice the planned 80,000 cells of the single level

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "M7"               # signals M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power only

[power]
macro_mw = { fakeram_256x64 = 2.5, fakeram7_64x28 = 0.4 }

[timing]
max_delay_ns = 0.851           # reset inputs into their synchronizers

# Clocks: the divided control clock first, since the first entry that matches binds
[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 1.702
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Port budgets by interface in functional mode
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["mem_*"]
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Every port in scan shift, against the 10 ns tester clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Performance targets, from the testbench's FIGURE lines
[[goal]]
figure = "bench_hit_translations_per_kcycle"
min = 2000

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 6

[[goal]]
figure = "bench_max_rehash_turnaround_cycles"
max = 6

# Outline of revision C: a 272 x 219 um rectangle
[[goal]]
figure = "die_area_um2"
max = 59568
