source $::env(FLOW_DIR)/plan.tcl

# quadrants: R0 in the west and mirrored in the east, so that every inner
# edge, with the quadrant's pins, faces the spine
set quadrant_places [dict create \
  u_quad_nw [list $west_x $north_y R0] \
  u_quad_ne [list $east_x $north_y MY] \
  u_quad_sw [list $west_x $south_y R0] \
  u_quad_se [list $east_x $south_y MY]]
set quadrants [get_cells -filter "ref_name == rte_quadrant" *]
if {[llength $quadrants] != 4} { error "expected four rte_quadrant instances, found [llength $quadrants]" }
foreach quadrant $quadrants {
  lassign [dict get $quadrant_places [get_full_name $quadrant]] x y orientation
  place_macro -macro_name [get_full_name $quadrant] -location [list $x $y] -orientation $orientation -exact
}

# Output FIFO macros, pins facing the south strip. The macro whose first
# write data bit carries word bit 0 holds the low word and goes west, under
# the low half of out_data.
set fifo_rams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" *]
if {[llength $fifo_rams] != 2} { error "expected two output FIFO macros, found [llength $fifo_rams]" }
set order {}
foreach ram $fifo_rams {
  set net [get_full_name [get_nets -of_objects [get_pins [get_full_name $ram]/A_DIN\[0\]]]]
  if {![regexp {\[([0-9]+)\]$} $net -> bit]} { error "no word bit in net $net on [get_full_name $ram]/A_DIN\[0\]" }
  lappend order [list $bit [[sta::sta_to_db_inst $ram] getName]]
}
lassign [lsort -integer -index 0 $order] low high
place_macro -macro_name [lindex $low 1] -location [list $fifo_west_x $fifo_y] -orientation R0 -exact
place_macro -macro_name [lindex $high 1] -location [list $fifo_east_x $fifo_y] -orientation R0 -exact

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
