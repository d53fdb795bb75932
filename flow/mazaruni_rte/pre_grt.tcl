# The layer adjustments of fastroute.tcl are stored in the database at the
# floorplan; they are set again here, so that global routing always uses the
# committed ones.
source $::env(FASTROUTE_TCL)
