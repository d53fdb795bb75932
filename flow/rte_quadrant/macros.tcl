# SRAM column on the west core edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set middle [expr {($core_bottom + double([$core yMax]) / $dbu) / 2.0}]

set track_master RM_IHPSG13_1P_256x64_c2_bm_bist
set counter_master RM_IHPSG13_2P_512x32_c2_bm_bist

# logic strip between a bank's two macros, and one row between the counter
# macros' backs
set strip 90.0
set back_gap $row_height

# macros by master and by the bank in their instance path
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![regexp {bank\D*(\d+)} [$inst getName] -> bank]} {
    utl::error FLW 910 "macro [$inst getName] has no bank in its path"
  }
  set key [$master getName],$bank
  if {[dict exists $macros $key]} {
    utl::error FLW 911 "two macros for $key"
  }
  dict set macros $key $inst
  set height([$master getName]) [expr {double([$master getHeight]) / $dbu}]
}
if {[dict size $macros] != 4} {
  utl::error FLW 912 "expected four macros, found [dict keys $macros]"
}

# row edges counted from the core's bottom edge
proc row_edge {y bottom pitch round} {
  set rows [tcl::mathfunc::$round [expr {($y - $bottom) / $pitch}]]
  return [expr {$bottom + $rows * $pitch}]
}

# bank 0 north of the middle, counter pins up and track pins down
set counter_y [row_edge [expr {$middle + $back_gap / 2.0}] $core_bottom $row_height ceil]
set track_y [row_edge [expr {$counter_y + $height($counter_master) + $strip}] $core_bottom $row_height ceil]
set placements [list \
  $counter_master,0 $counter_y MX \
  $track_master,0 $track_y R0]

# bank 1, mirrored south of the middle
set counter_y [row_edge [expr {$middle - $back_gap / 2.0 - $height($counter_master)}] $core_bottom $row_height floor]
set track_y [row_edge [expr {$counter_y - $strip - $height($track_master)}] $core_bottom $row_height floor]
lappend placements \
  $counter_master,1 $counter_y R0 \
  $track_master,1 $track_y MX

foreach {key y orientation} $placements {
  set inst [dict get $macros $key]
  place_macro -macro_name [$inst getName] -location [list $core_left $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::report [format "%s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# halos as hard placement blockages, clipped to the core
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [dict values $macros] {
  set box [$inst getBBox]
  set x1 [expr {max([$core xMin], [$box xMin] - round($halo_x * $dbu))}]
  set y1 [expr {max([$core yMin], [$box yMin] - round($halo_y * $dbu))}]
  set x2 [expr {min([$core xMax], [$box xMax] + round($halo_x * $dbu))}]
  set y2 [expr {min([$core yMax], [$box yMax] + round($halo_y * $dbu))}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}
