# IOTLB slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.5

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# Outline, fixed at RTL freeze from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 17620
