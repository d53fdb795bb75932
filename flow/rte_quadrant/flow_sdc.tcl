# scan_en stays free in the flow, so that repair also sees the shift paths
# once the chains are stitched
# test_mode stays held low, because free it would time rst_n through the
# reset bypass to every flop in the functional cycle, a path that only shift
# has, with its 40 ns cycle
source $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
