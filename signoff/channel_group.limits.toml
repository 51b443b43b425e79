# channel_group partition: limits from the statement of work
kind = "block"
kit = "ihp-sg13g2"

# twice the partition's planned 17,000 cells
cells = 34000

# half of the 3% static drop, the top takes the other half
[limits]
ir_drop_pct = 1.5

# signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks
[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# outline fixed at RTL freeze from 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 1746500
max = 1746800
