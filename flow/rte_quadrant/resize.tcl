# setup repair ahead of legalization
# the stock flow repairs setup only once the tree is built, which leaves the
# long wires between the bank strips and the filter unbuffered at placement
estimate_parasitics -placement
repair_timing_helper -setup
