kind = "block"
kit = "ihp-sg13g2"
cells = 200000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# west stream, from the frame store across the die
[[timing.port]]
name = "in_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# east stream, to the color pipeline
[[timing.port]]
name = "out_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 18.0]

# throughput over whole rows of a 512-pixel stripe, dirty at N = 7
[[goal]]
figure = "bench_clean_cycles_per_pixel"
max = 2.0

[[goal]]
figure = "bench_dirty_cycles_per_pixel"
max = 3.92

# outline at RTL freeze: 2,749.92 x 1,833.30 um, 56 % starting utilization
[[goal]]
figure = "die_area_um2"
min = 5041400
max = 5041460

# power on the bench workload at the typical corner: 128.0 mW at release 1.2, 99.5 mW at release 1.3
[[goal]]
figure = "power_mw"
max = 100.0

# standard-cell area (no fill, decap or tap), from 1,733,030 um2 at release 1.3
[[goal]]
figure = "cell_area_um2"
max = 1680000
