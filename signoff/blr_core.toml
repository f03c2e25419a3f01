include = "signoff/blr_core.limits.toml"
design = "designs/blr_core.json"

[files]
synth = "build/blr_core/results/ihp-sg13g2/blr_core/base/1_2_yosys.v"
odb = "build/blr_core/results/ihp-sg13g2/blr_core/base/6_final.odb"
gds = "build/blr_core/results/ihp-sg13g2/blr_core/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/blr_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blr_core_shift.sdc"]
