source $::env(FLOW_DIR)/plan.tcl

# buffer_ports leaves out inputs under case analysis, so the test inputs get
# their port buffers here, inside the core beside their pins
foreach port {test_mode scan_en} {
  lassign [[[ord::get_db_block] findBTerm $port] getFirstPinLocation] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net $port -buffer_name ${port}_port_buffer \
    -location [list [expr {$core_x1 - 5.0}] [ord::dbu_to_microns $y]]
}

# The fences have placed the groups. They are dropped now, because the
# legalizer keeps every cell that is not a member out of them, and repair and
# clock buffers never are.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source $::env(FLOW_DIR)/scan_stitch.tcl

# buffers in the spine for every signal between the halves of the die
if {$::env(SPINE_FEEDTHROUGH)} {
  source $::env(FLOW_DIR)/spine_feedthrough.tcl
}
