# wire RC per corner, at every stage of the flow (LAYER_PARASITICS_FILE) and
# in the ECO round: the platform's values, then the partition's scaling to
# sign-off's maximum and minimum RC, since both levels are extracted by the
# same sign-off rules
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_DIR)/flow/rte_quadrant/set_rc.tcl
