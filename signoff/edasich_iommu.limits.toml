# Edasich-IOMMU top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# Device ports, south edge
[[timing.port]]
name = ["dev*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# Table fetch and page walker, north edge
[[timing.port]]
name = ["fetch_*", "walk_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Invalidations and page requests, east edge
[[timing.port]]
name = ["inval_*", "pagereq_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# AHB-Lite on fabric_clk, west edge
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Throughput and latency
[[goal]]
figure = "bench_hit_lookups_per_cycle"
min = 3.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 13

[[goal]]
figure = "bench_context_miss_interval_cycles"
max = 20.0

# Outline, fixed at RTL freeze: a 2:1 rectangle, long side east-west
[[goal]]
figure = "die_area_um2"
max = 163300

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.9
max = 2.1
