kind = "block"
kit = "asap7"

# twice the planned 50,000 cells
cells = 100000

[limits]
# 3% at 1.25 times the higher workload, and the drop is linear in the current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram7_256x32 = 1.0

# clocks in scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# clocks at speed
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "aclk"
modes = ["func", "capture", "mbist"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

# port budgets
[[timing.port]]
name = "evt_*"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "swp_*"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "axi_*"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 1.18]
output_ns = [0.0, 1.18]

[[timing.port]]
name = "tap_*"
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

# full-table changes: lists spread over the routes (the workload run), and one route holding every object
[[goal]]
figure = "bench_cycles_per_object"
max = 2.0

[[goal]]
figure = "bench_single_list_cycles_per_object"
max = 2.0

# a full-table change whose recursive routes have dependents and events of their own
[[goal]]
figure = "bench_recursive_cycles_per_object"
max = 2.0

[[goal]]
figure = "bench_mbist_cycles"
max = 12000

# all 13 macros at their specified sizes
[[goal]]
figure = "macro_area_um2"
min = 18114.0

# outline of the frozen RTL at 53% utilization and 2:1, die 333.72 by 166.86 um
[[goal]]
figure = "die_area_um2"
max = 55690
