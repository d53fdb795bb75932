# usage: VIEW_CORNER=slow|typ|fast VIEW_RESULTS=DIR VIEW_OUT=DIR [VIEW_LEF=1]
#   openroad -exit -no_splash flow/rte_quadrant/views_flow.tcl
# The views that the top's placement, routing and first ECO round read:
# timed on the flow's SPEF with scan_en free. The top's later rounds and its
# sign-off read the views of flow/rte_quadrant/views.tcl, timed on sign-off's
# extraction of each corner.
set root [file normalize [file join [file dirname [info script]] ../..]]
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
  error "VIEW_CORNER is slow, typ or fast, not $corner"
}
lassign [dict get $corners $corner] cell_lib sram_suffix

read_liberty $platform/lib/$cell_lib.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_$sram_suffix.lib
}
set stage final
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
set databases {final 6_final.odb cts 4_cts.odb place 3_place.odb}
if {![dict exists $databases $stage]} {
  error "VIEW_STAGE is final, cts or place, not $stage"
}
set early [expr {$stage ne "final"}]
read_db $::env(VIEW_RESULTS)/[dict get $databases $stage]

# constraints
# the functional file without its driving cell, which write_timing_model
# would add to every input arc, and with scan_en free so that the chains'
# ports keep their arcs
file mkdir $::env(VIEW_OUT)
set sdc_in [open $root/constraints/rte_quadrant.func.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $::env(VIEW_OUT)/rte_quadrant_$corner.sdc
set sdc_out [open $view_sdc w]
foreach line [split $sdc_text \n] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc_out $line
  }
}
puts $sdc_out "unset_case_analysis \[get_ports scan_en\]"
close $sdc_out

# the constraints propagate the clock once the tree is built
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $view_sdc
if {$early} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(VIEW_RESULTS)/6_final.spef
}
# before the tree the clock stays ideal, since one unbuffered net then
# reaches every flop
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name rte_quadrant_$corner $::env(VIEW_OUT)/rte_quadrant_$corner.lib
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/rte_quadrant.lef
}
