include = "signoff/maitland_gpe.limits.toml"
design = "design.json"

[files]
synth = "build/synth/maitland_gpe.v"
def = "build/flow/results/ihp-sg13g2/maitland_gpe/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/maitland_gpe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and the lockup latch are added by the layout flow"
