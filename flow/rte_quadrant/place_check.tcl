# legal placement
# check_placement stops the run on a violation
check_placement -verbose
source $::env(FLOW_DIR)/macro_check.tcl

# timing at placement
if {![check_setup -verbose]} {
  utl::error FLW 944 "check_setup is not clean"
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
