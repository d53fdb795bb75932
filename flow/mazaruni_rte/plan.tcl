proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no LEF macro $name" }
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# the row site: from the rows once they exist, before that by its name
set rows [[ord::get_db_block] getRows]
if {[llength $rows]} {
  set site [[lindex $rows 0] getSite]
} else {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

lassign [master_size rte_quadrant] quad_width quad_height
lassign [master_size RM_IHPSG13_2P_512x32_c2_bm_bist] fifo_width fifo_height

# core: south band, two quadrant rows with the plain channel, north band
set core_x0 [snap_up $::env(EDGE_MARGIN) $site_width]
set core_y0 [snap_up $::env(EDGE_MARGIN) $row_height]
set core_width [snap_up [expr {2 * $quad_width + $::env(SPINE_WIDTH)}] $site_width]
set south_y [expr {$core_y0 + [snap_up $::env(SOUTH_BAND) $row_height]}]
set north_y [expr {$south_y + [snap_down [expr {$quad_height + $::env(QUAD_CHANNEL)}] $row_height]}]
set band_y [expr {$north_y + $quad_height}]
set core_height [snap_up [expr {$band_y - $core_y0 + $::env(NORTH_BAND)}] $row_height]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_x0}]
set die_height [expr {$core_y1 + $core_y0}]

# quadrant columns and the spine between them
set west_x $core_x0
set east_x [expr {$core_x1 - $quad_width}]
set spine_x0 [expr {$west_x + $quad_width}]
set spine_x1 $east_x
set center_x [expr {($spine_x0 + $spine_x1) / 2}]

# output FIFO macros either side of the gap below the spine, top against the
# southern quadrants
set fifo_y [expr {$core_y0 + [snap_down [expr {$south_y - $fifo_height - $core_y0}] $row_height]}]
set fifo_west_x [expr {$core_x0 + [snap_down [expr {$center_x - $::env(FIFO_GAP) / 2.0 - $fifo_width - $core_x0}] $site_width]}]
set fifo_east_x [expr {$core_x0 + [snap_up [expr {$center_x + $::env(FIFO_GAP) / 2.0 - $core_x0}] $site_width]}]
