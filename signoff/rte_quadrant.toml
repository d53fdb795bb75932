include = "signoff/rte_quadrant.limits.toml"
design = "designs/rte_quadrant.json"

[vars]
# the flow variant of the final database: base, eco for the scripted timing
# round on the routed database, antenna for the diode round after it
variant = "antenna"

[files]
synth = "build/rte_quadrant/results/ihp-sg13g2/rte_quadrant/base/1_2_yosys.v"
odb = "build/rte_quadrant/results/ihp-sg13g2/rte_quadrant/$variant/6_final.odb"
gds = "build/rte_quadrant/results/ihp-sg13g2/rte_quadrant/$variant/6_final.gds"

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

# Every quadrant port is a flop beside its pin and the top's side is wire and
# repeaters, so the outside takes 55% of the period in func and half of it in
# shift.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.583]
output_ns = [0.0, 4.583]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer; shift mode bypasses it with test_mode"

# Static drop is judged from the supply pins on TopMetal1, where the top's
# grid feeds the partition, so no other sources are named. The partition's
# share of the drop is 2.0% of the supply.
[power]
mode = "func"
