include = "signoff/rte_quadrant.limits.toml"
design = "designs/rte_quadrant.json"

[files]
synth = "build/rte_quadrant/results/ihp-sg13g2/rte_quadrant/base/1_2_yosys.v"
odb = "build/rte_quadrant/results/ihp-sg13g2/rte_quadrant/base/6_final.odb"
gds = "build/rte_quadrant/results/ihp-sg13g2/rte_quadrant/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rte_quadrant.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rte_quadrant.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; functional mode holds the test inputs low"
