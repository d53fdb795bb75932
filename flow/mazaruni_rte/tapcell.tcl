# IHP has no tap or end cells, so only rows are cut, with a small halo that
# keeps cells off the macro pin edges
cut_rows -halo_width_x 5 -halo_width_y 5

source $::env(FLOW_DIR)/clip_rows.tcl
clip_rows [ord::get_db_block] [ord::microns_to_dbu 5]
