include = "signoff/channel_group.limits.toml"
design = "designs/channel_group.json"

[files]
synth = "build/flow/channel_group/results/ihp-sg13g2/channel_group/base/1_synth.v"
odb = "build/flow/channel_group/results/ihp-sg13g2/channel_group/base/6_final.odb"
gds = "build/flow/channel_group/results/ihp-sg13g2/channel_group/base/6_final.gds"

# Kit macros, simulated by the bench's model with its planted fault
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_fault_model.sv", "tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_fault_model.sv", "tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

# Port rules of the partition that the top never exercises: the reset input
# register, beam_line_start without beam_pixel, and reads without bist_compare
[[extra_bench]]
top = "channel_group_tb"
files = ["tb/machias_bf_tb_pkg.sv", "tb/channel_group_tb.sv"]
plusargs = ["+test=ports"]
