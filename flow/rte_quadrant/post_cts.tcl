source $::env(FLOW_DIR)/sram_clock_attach.tcl

# port budgets follow the built tree, so the constraints are read again
# before timing repair, from FLOW_SDC because SDC_FILE is unset by now
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
