include = "signoff/machias_bf.limits.toml"
design = "designs/machias_bf.json"

[files]
synth = "build/flow/machias_bf/results/ihp-sg13g2/machias_bf/base/1_synth.v"
odb = "build/flow/machias_bf/results/ihp-sg13g2/machias_bf/base/6_final.odb"
gds = "build/flow/machias_bf/results/ihp-sg13g2/machias_bf/base/6_final.gds"

# Kit macros, simulated by the bench's model with its planted fault
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_fault_model.sv", "tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_fault_model.sv", "tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]
