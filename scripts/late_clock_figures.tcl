# usage: LATE_MODE=func|shift LATE_CORNER=slow|fast LATE_SIGNOFF=DIR LATE_QUAD_VIEWS=DIR LATE_OUT=FILE
#   sta -no_splash -exit scripts/late_clock_figures.tcl
# one line per top-level register: setup and hold slack at its data inputs
# and on the paths that it launches, as sign-off times the top (the
# partition by its Liberty view, sign-off's netlist and extraction, the
# limits' derate)
set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

proc fail {message} {
  puts "LATE FAIL $message"
  exit 1
}

foreach name {LATE_MODE LATE_CORNER LATE_SIGNOFF LATE_QUAD_VIEWS LATE_OUT FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(LATE_MODE)
set corner $::env(LATE_CORNER)
set corners {
  slow {extraction slow_1p08V_125C cells sg13g2_stdcell_slow_1p08V_125C sram slow_1p08V_125C view slow}
  fast {extraction fast_1p32V_m40C cells sg13g2_stdcell_fast_1p32V_m40C sram fast_1p32V_m55C view fast}
}
if {![dict exists $corners $corner]} {
  fail "unknown corner $corner"
}
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}

# files
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[dict get $corners $corner cells].lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_[dict get $corners $corner sram].lib \
  $::env(LATE_QUAD_VIEWS)/rte_quadrant_[dict get $corners $corner view].lib]
set netlist $::env(LATE_SIGNOFF)/layout/final.v
set spef $::env(LATE_SIGNOFF)/parasitics/[dict get $corners $corner extraction].spef
set sdc constraints/mazaruni_rte.$mode.sdc
foreach file [concat $libraries [list $netlist $spef $sdc signoff/mazaruni_rte.limits.toml]] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# derate of the limits, at least sign-off's 5%
set derate 5.0
foreach line [split [exec python3 -c {
import sys, tomllib
print(tomllib.load(open(sys.argv[1], "rb")).get("limits", {}).get("derate_percent", 0))
} signoff/mazaruni_rte.limits.toml] \n] {
  set derate [expr {max($derate, $line)}]
}

# design
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design mazaruni_rte
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early [expr {1.0 - $derate / 100.0}] $kind
  set_timing_derate -late [expr {1.0 + $derate / 100.0}] $kind
}
report_worst_slack -max
report_worst_slack -min

# registers
proc worst {pins kind} {
  set result ""
  foreach pin $pins {
    set slack [get_property $pin $kind]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} continue
    if {$result eq "" || $slack < $result} {
      set result $slack
    }
  }
  if {$result eq ""} {
    return NA
  }
  return [format %.4f $result]
}

set out [open $::env(LATE_OUT) w]
puts $out "register\tcell\tend_setup\tend_hold\tlaunch_setup\tlaunch_hold"
set count 0
foreach cell [all_registers -cells] {
  if {[get_property $cell is_hierarchical]} continue
  set ref [get_property $cell ref_name]
  if {$ref eq "rte_quadrant" || [string match RM_* $ref]} continue
  set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
  if {[lsearch -exact [lmap pin $inputs { get_property $pin lib_pin_name }] CLK] < 0} continue
  set inputs [lmap pin $inputs { expr {[get_property $pin lib_pin_name] eq "CLK" ? [continue] : $pin} }]
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  puts $out [join [list [get_full_name $cell] $ref [worst $inputs slack_max] [worst $inputs slack_min] \
    [worst $outputs slack_max] [worst $outputs slack_min]] \t]
  incr count
}
close $out

# endpoints of the launched paths below the launch margin, so that a register
# can be moved with the registers that it launches to
set margin 0.5
if {[info exists ::env(LATE_MARGIN)]} {
  set margin $::env(LATE_MARGIN)
}
set links [open $::env(LATE_OUT).links w]
puts $links "register\tendpoint"
foreach cell [all_registers -cells] {
  set ref [get_property $cell ref_name]
  if {$ref eq "rte_quadrant" || [string match RM_* $ref]} continue
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set launch [worst $outputs slack_max]
  if {$launch eq "NA" || $launch >= $margin} continue
  foreach path_end [find_timing_paths -from $cell -path_delay max -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set end_cell [get_cells -quiet -of_objects $pin]
    set name [expr {$end_cell eq "" ? [get_full_name $pin] : [get_full_name $end_cell]}]
    puts $links "[get_full_name $cell]\t$name"
  }
}
close $links
if {$count == 0} {
  fail "no registers found"
}
puts "LATE $mode $corner $count registers"
