# wire RC per corner for the ECO round: the partition's scaling, since both
# levels are extracted by the same sign-off rules
source $::env(PROJECT_DIR)/flow/rte_quadrant/set_rc.tcl
