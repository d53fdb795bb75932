include = "signoff/mazaruni_rte.limits.toml"
design = "designs/mazaruni_rte.json"
# the die holds four partitions flat, so every tool gets three times its
# standard time-out
patience = 3

[vars]
# the quadrant's views; CI's early run points this at views written from the
# placed quadrant (make quad-views-early)
quad_views = "build/rte_quadrant/views"
# the flow variant of the final database: the round after the antenna round
# (make top-eco)
variant = "skew"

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
gds = "build/rte_quadrant/results/ihp-sg13g2/rte_quadrant/antenna/6_final.gds"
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

# Configuration port: the interface manual (Configuration port, Reads and
# writes) answers only OKAY or SLVERR, decodes word addresses and takes byte
# 0 of a write with its strobe alone.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY (00) or SLVERR (10), so bit 0 of each is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the registers are decoded on word addresses; the two byte-address bits are ignored"

[[allow]]
what = "unread_input"
names = [
  "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]",
  "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
  "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]",
  "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
  "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
]
reason = "a write takes byte 0 of the write data when strobe 0 is set, and bytes 1 to 3 and their strobes are ignored"

# Crossings, after the specification's Clocks and modes and Resets. The
# partition's reset pin comes first, since rst_n and rst_quad_n reach it raw.
[[crossing]]
scheme = "other"
from = ["rst_n", "rst_quad_n"]
to = ["u_quad_ne.rst_n", "u_quad_nw.rst_n", "u_quad_se.rst_n", "u_quad_sw.rst_n"]
modes = ["func"]
reason = "rst_n AND rst_quad_n[q] enters each partition raw; the partition releases it through its own two-flop reset synchronizer on clk_core, which its own sign-off run checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_quad_n", "rst_tdc_n", "rst_out_n"]
to = ["u_rst_core.stage*", "u_rst_cfg.stage*", "u_rst_tdc_fifo.stage*", "u_rst_lane.stage*", "u_rst_out_fifo.stage*", "u_rst_stream.stage*", "g_stage[*].u_stage.u_quad_rst_sync.stage*"]
modes = ["func"]
reason = "every reset is asserted asynchronously and released through a two-flop reset synchronizer in each domain that it resets; shift mode bypasses them with test_mode"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_fifo.read_gray", "g_lane[*].u_fifo.write_gray", "g_lane[*].u_fifo.read_bin[5]", "g_lane[*].u_fifo.write_bin[5]", "u_out_fifo.commit_gray", "u_out_fifo.commit_bin[9]", "u_out_fifo.write_gray"]
reason = "Gray pointers of the lane FIFOs (clk_tdc and clk_core) and of the output FIFO (clk_core and clk_out), each bit into a two-flop synchronizer; read_bin[5], write_bin[5] and commit_bin[9] are the top bits of the binary pointers, equal to the Gray codes' top bits, which synthesis merged with them in some lanes"

[[crossing]]
scheme = "synchroniser"
from = ["quad_stop_req"]
to = ["g_stop[*].u_stop.u_request_sync.stage1"]
reason = "quad_stop_req[q] is asynchronous and passes a two-flop synchronizer on clk_core (specification, Clock stop and restart)"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_fifo.store"]
to = ["g_lane[*].u_window.head", "g_lane[*].u_window.head_bank"]
reason = "lane FIFO words, written on clk_tdc and read on clk_core only at slots that the synchronized write pointer shows as filled"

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
