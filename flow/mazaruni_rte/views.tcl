# usage: VIEW_CORNER=slow|typ|fast VIEW_RESULTS=DIR VIEW_OUT=DIR VIEW_QUAD=DIR
#   [VIEW_LEF=1] openroad -exit -no_splash flow/mazaruni_rte/views.tcl
# The top's hand-off views from its routed database and the flow's SPEF,
# one corner a session (with several loaded, write_timing_model gives every
# view the slow corner's clock-to-output). The quadrants are timed by the
# partition's view of the same corner from VIEW_QUAD, the FIFO macros by the
# kit's Liberty.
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
if {[info exists ::env(VIEW_STAGE)] && $::env(VIEW_STAGE) ne "final"} {
  error "the top's views come from its routed database only"
}
lassign [dict get $corners $corner] cell_lib sram_suffix
set quad_view $::env(VIEW_QUAD)/rte_quadrant_$corner.lib
if {![file readable $quad_view]} {
  error "no partition view $quad_view (make quad-views writes it)"
}

read_liberty $platform/lib/$cell_lib.lib
read_liberty $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_suffix.lib
read_liberty $quad_view
read_db $::env(VIEW_RESULTS)/6_final.odb

# the functional constraints without the driving cell, which
# write_timing_model would add to every input arc, and with scan_en free so
# that the chains' ports keep their arcs
file mkdir $::env(VIEW_OUT)
set sdc_in [open $root/constraints/mazaruni_rte.func.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $::env(VIEW_OUT)/mazaruni_rte_$corner.sdc
set sdc_out [open $view_sdc w]
foreach line [split $sdc_text \n] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc_out $line
  }
}
puts $sdc_out "unset_case_analysis \[get_ports scan_en\]"
close $sdc_out

set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $::env(VIEW_RESULTS)/6_final.spef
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

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name mazaruni_rte_$corner $::env(VIEW_OUT)/mazaruni_rte_$corner.lib
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/mazaruni_rte.lef
}
