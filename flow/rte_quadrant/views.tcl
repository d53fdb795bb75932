# usage: VIEW_CORNER=slow|typ|fast VIEW_MODE=func|shift VIEW_RESULTS=DIR VIEW_OUT=DIR
#   VIEW_SPEF=FILE [VIEW_LEF=1] [VIEW_STAGE=final|cts|place]
#   openroad -exit -no_splash flow/rte_quadrant/views.tcl
# one corner a session: with several loaded, write_timing_model gives every
# view the slow corner's clock-to-output
set root [file normalize [file join [file dirname [info script]] ../..]]
set corner $::env(VIEW_CORNER)
set mode func
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
}
if {$mode ni {func shift}} {
  error "VIEW_MODE is func or shift, not $mode"
}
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
if {!$early && ![info exists ::env(VIEW_SPEF)]} {
  error "views of the routed database need VIEW_SPEF, the corner's sign-off extraction"
}
read_db $::env(VIEW_RESULTS)/[dict get $databases $stage]

# constraints
# the mode's own file, test inputs at their case values, without the driving
# cell, which write_timing_model would add to every input arc
file mkdir $::env(VIEW_OUT)
set suffix [expr {$mode eq "func" ? $corner : "shift_$corner"}]
set sdc_in [open $root/constraints/rte_quadrant.$mode.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $::env(VIEW_OUT)/rte_quadrant_$suffix.sdc
set sdc_out [open $view_sdc w]
foreach line [split $sdc_text \n] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out

# parasitics
# the SPEF is read ahead of the constraints, because their port budgets are
# taken from the propagated clock arrival
set ::clock_tree_built [expr {$stage ne "place"}]
if {$early} {
  read_sdc $view_sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(VIEW_SPEF)
  read_sdc $view_sdc
  report_parasitic_annotation
}

# before the tree the clock stays ideal, since one unbuffered net then
# reaches every flop
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

puts "view $mode $corner [file tail [dict get $databases $stage]]"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name rte_quadrant_$suffix $::env(VIEW_OUT)/rte_quadrant_$suffix.lib
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/rte_quadrant.lef
}
