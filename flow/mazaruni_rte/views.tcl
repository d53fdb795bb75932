# usage: VIEW_CORNER=slow|typ|fast VIEW_MODE=func|shift VIEW_RESULTS=DIR VIEW_OUT=DIR
#   VIEW_SPEF=FILE VIEW_QUAD=DIR [VIEW_LEF=1] openroad -exit -no_splash flow/mazaruni_rte/views.tcl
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
if {[info exists ::env(VIEW_STAGE)] && $::env(VIEW_STAGE) ne "final"} {
  error "the top's views come from its routed database only"
}
lassign [dict get $corners $corner] cell_lib sram_suffix
set suffix [expr {$mode eq "func" ? $corner : "shift_$corner"}]
set quad_view $::env(VIEW_QUAD)/rte_quadrant_$suffix.lib
if {![file readable $quad_view]} {
  error "no partition view $quad_view (make quad-views writes it)"
}

read_liberty $platform/lib/$cell_lib.lib
read_liberty $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_suffix.lib
read_liberty $quad_view
read_db $::env(VIEW_RESULTS)/6_final.odb

# constraints
# the mode's own file, test inputs at their case values, without the driving
# cell, which write_timing_model would add to every input arc
file mkdir $::env(VIEW_OUT)
set sdc_in [open $root/constraints/mazaruni_rte.$mode.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $::env(VIEW_OUT)/mazaruni_rte_$suffix.sdc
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
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
read_sdc $view_sdc
report_parasitic_annotation
set_propagated_clock [all_clocks]
# no source latency for the primary clocks; clk_cfg keeps its path from the
# clk_core port to the divider's gate, which a zero source latency on it
# would cut (2.4 ns early at the slow corner: -0.84 ns hold into clk_core
# and -0.25 ns setup into clk_cfg, against sign-off's pass)
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    set_clock_latency -source 0 $clock
  }
}

puts "view $mode $corner 6_final.odb"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name mazaruni_rte_$suffix $::env(VIEW_OUT)/mazaruni_rte_$suffix.lib
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/mazaruni_rte.lef
}
