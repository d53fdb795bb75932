# scan flops
# scan_replace crashes once the power grid is built, so it runs here
scan_replace

# scan enable and a stand-in chain hop
# every scan flop's enable joins scan_en now, and its scan input takes the
# flop's own output until the chains are stitched after placement, so both
# are placed, buffered and timed much as they will be when stitched
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} {
    continue
  }
  [$inst findITerm SCE] connect $scan_enable
  $scan_data connect [[$inst findITerm Q] getNet]
}

# utilization
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
utl::report [format "core %.2f x %.2f um, %.0f um2" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
utl::report [format "cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $utilization]

# constraints
# every endpoint timed, and each mode's file reads without a warning
if {![check_setup -verbose]} {
  utl::error FLW 901 "check_setup is not clean"
}
foreach sdc [list $::env(FUNC_SDC) $::env(SHIFT_SDC)] {
  if {[catch {exec env CHECK_SDC=$sdc $::env(OPENROAD_EXE) -exit -no_init -no_splash \
      $::env(FLOW_DIR)/check_sdc.tcl} output]} {
    puts $output
    utl::error FLW 902 "[file tail $sdc] does not read clean"
  }
}
