kind = "block"
kit = "ihp-sg13g2"
# Sign-off allows 1.5 times this setting. Lanes that never wait may need
# lane FIFOs of 64 words to lose no word at 0.75 word per clk_tdc cycle:
# the top's synthesis with them gave 101,109 cells, ABC's buffers and the
# ties aside, against 67,342 with 32 words, and 1.5 x 70,000 = 105,000
# admits that. Earlier settings: 22,000, twice the first estimate of
# 11,000, and 52,000, twice the first release's plan of 26,000.
cells = 70000

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_tdc"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_out"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["tdc_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_events_per_cycle"
min = 5.0

[[goal]]
figure = "die_area_um2"
max = 12505000

# The lanes deliver valid-only events: the workload run offers every word
# without waiting for tdc_ready, and counts what the block did not take.
[[goal]]
figure = "bench_lane_words_dropped"
max = 0

[[goal]]
figure = "bench_lane_wait_cycles"
max = 0
