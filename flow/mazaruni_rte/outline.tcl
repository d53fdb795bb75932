source $::env(FLOW_DIR)/plan.tcl

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
