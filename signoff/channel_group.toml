include = "signoff/channel_group.limits.toml"
design = "designs/channel_group.json"

[files]
synth = "build/flow/channel_group/results/ihp-sg13g2/channel_group/base/1_2_yosys.v"
odb = "build/flow/channel_group/results/ihp-sg13g2/channel_group/base/6_final.odb"
gds = "build/flow/channel_group/results/ihp-sg13g2/channel_group/base/6_final.gds"

# Kit macros, simulated by the bench's model with its planted fault
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_fault_model.sv", "tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_fault_model.sv", "tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["sdc/channel_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/channel_group_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/channel_group_mbist.sdc"]

# Port budgets of the partition, derived in the implementation guide. The
# scan ports take 4.0 ns in func and mbist and 12.0 ns in shift, which the
# same entry covers.
[[timing.port]]
name = "clk_core"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rx_*"
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches the chains after global placement, while the RTL ties scan_out low"
