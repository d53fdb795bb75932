include = "signoff/mazaruni_rte.limits.toml"
design = "designs/mazaruni_rte.json"
# the die holds four partitions flat, so every tool gets three times its
# standard time-out
patience = 3

[vars]
# the quadrant's views; CI's early run points this at views written from the
# placed quadrant (make quad-views-early)
quad_views = "build/rte_quadrant/views"
# the flow variant of the final database: base, or eco for the scripted ECO
# round on the routed database
variant = "eco"

[files]
synth = "build/mazaruni_rte/results/ihp-sg13g2/mazaruni_rte/base/1_2_yosys.v"
odb = "build/mazaruni_rte/results/ihp-sg13g2/mazaruni_rte/$variant/6_final.odb"
gds = "build/mazaruni_rte/results/ihp-sg13g2/mazaruni_rte/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "rte_quadrant"
lef = "$quad_views/rte_quadrant.lef"
gds = "build/rte_quadrant/results/ihp-sg13g2/rte_quadrant/eco/6_final.gds"
lib = { slow = "$quad_views/rte_quadrant_slow.lib", typical = "$quad_views/rte_quadrant_typ.lib", fast = "$quad_views/rte_quadrant_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mazaruni_rte.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mazaruni_rte.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; functional mode holds the test inputs low"

# Static drop is judged from the supply pins that the grid puts on the
# TopMetal1/TopMetal2 ring, so the ring is the feed and no other sources are
# named. The top's share of the drop is 1.0% of the supply, and each quadrant
# adds its own run's power.
[power]
mode = "func"

# The kit's extra rules are left out at the top, as a release run leaves them
# out above 10,000 cells. With them, DRC of the partition alone (1.9 mm2)
# took 3.3 hours in its sign-off run, which passed them; the main rules run
# here over the whole 12.5 mm2 die, partitions included.
[decks]
extra_rules = false
