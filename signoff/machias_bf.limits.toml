# MACHIAS-BF top level: limits from the statement of work
kind = "block"
kit = "ihp-sg13g2"

# twice the top's own planned 14,000 cells
cells = 28000

# half of the 3% static drop, the partition takes the other half
[limits]
ir_drop_pct = 1.5

# signals to TopMetal1, TopMetal2 is chip power
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# clocks
[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_fabric"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# receive streams from the abutting deserializers
[[timing.port]]
name = "rx*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

# transmit events
[[timing.port]]
name = "tx_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 10

# frame stream to the DMA across the die, frame_ready from the same DMA
[[timing.port]]
name = "frame_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_2"
load_ff = 20

# AHB-Lite on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

# capture end to the angle's last compound write
[[goal]]
figure = "bench_angle_cycles"
max = 16600

# MBIST start to done
[[goal]]
figure = "bench_mbist_cycles"
max = 12000

# 2:1 outline fixed at RTL freeze from 50% starting utilization
[[goal]]
figure = "die_area_um2"
min = 15818000
max = 15818600
