# Corners to load: both by default. The top loads the slow corner alone
# (ECO_CORNERS=slow) and repairs setup only: with both loaded, its divided
# clocks take latency from both corners, and run 20's ECO session read setup
# -1.276 ns at u_merge.stat_mismatch where sign-off, one corner at a time,
# read -0.957 ns at u_crossbar.bank_ready[1].
set eco_corners {slow fast}
if {[info exists ::env(ECO_CORNERS)]} {
  set eco_corners $::env(ECO_CORNERS)
}
foreach corner $eco_corners {
  if {$corner ni {slow fast}} {
    utl::error FLW 967 "ECO_CORNERS lists slow and fast, not $corner"
  }
}

# sign-off parasitics of the base database
set spef_dir $::env(ECO_SPEF)
set spef_files {}
foreach {corner name} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
  if {$corner ni $eco_corners} continue
  if {![file readable $spef_dir/$name]} {
    utl::error FLW 960 "no sign-off parasitics $spef_dir/$name, which a sign-off run on the base variant writes"
  }
  lappend spef_files $corner $name
}

proc read_signoff_parasitics {} {
  foreach {corner name} $::spef_files {
    read_spef -corner $corner $::spef_dir/$name
  }
}

# each net as its sorted pins, to find what repair changed
proc connections {block} {
  set pins {}
  foreach net [$block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return $pins
}

# libraries and the routed database
set base $::env(ECO_BASE)
define_corners {*}$eco_corners
foreach corner $eco_corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $base/6_final.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
# the fillers go before the first estimate, because removing them later
# leaves the estimator with stale nets and stops repair (EST-0104)
remove_fillers

# floorplan repairs that a level needs on an older database
if {[info exists ::env(ECO_FLOORPLAN_TCL)]} {
  source $::env(ECO_FLOORPLAN_TCL)
}

# parasitics and constraints
# every net is estimated first and then annotated from the sign-off
# extraction, so that the nets which repair changes are estimated again from
# placement while the rest keep the extracted values. The extraction is read
# again after the constraints, because the port budgets take the clock
# arrival from the parasitics that are loaded when the file is read.
source $::env(FLOW_DIR)/set_rc.tcl
estimate_parasitics -placement
read_signoff_parasitics
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_signoff_parasitics

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [connections $block]

# Global routing of the changed nets: incremental by default. The top sets
# ECO_GRT to plain, since on its routed database incremental global routing
# stopped at the first repair move in four tries (GRT-0703, run 19). Repair
# then estimates the nets that it changes from placement. After the changed
# nets' wires are destroyed, a plain global_route gives every net a guide,
# and detailed routing keeps the wires that are left and routes the rest.
set eco_grt incremental
if {[info exists ::env(ECO_GRT)]} {
  set eco_grt $::env(ECO_GRT)
}
if {$eco_grt ni {incremental plain}} {
  utl::error FLW 965 "ECO_GRT is incremental or plain, not $eco_grt"
}
# In plain mode the global router's settings are read only before routing:
# on the top's routed database a size-up move then crashed in the router's
# net callback (signal 11 in GlobalRouter::addDirtyNet).
if {$eco_grt eq "incremental"} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}

# The top sets ECO_MAX_WIRE_LENGTH to 0, since repeaters on its nets across
# the quadrants would fall inside the quadrant abstracts (run 19's ECO added
# 13,993 of them at 300 um and then stopped in global routing).
set max_wire_length 300
if {[info exists ::env(ECO_MAX_WIRE_LENGTH)]} {
  set max_wire_length $::env(ECO_MAX_WIRE_LENGTH)
}
# ECO_REPAIR: full (the default) repairs setup by every move and then hold;
# size repairs setup by upsizing alone and leaves hold, which the top uses.
# At the top, the full repair's 293 buffers on nets estimated from placement
# read -1.43 ns at sign-off against the base database's -0.96 ns (run 20);
# upsizing keeps each net's wire, so repair times it on the extracted values.
set eco_repair full
if {[info exists ::env(ECO_REPAIR)]} {
  set eco_repair $::env(ECO_REPAIR)
}
if {$eco_repair ni {full size}} {
  utl::error FLW 966 "ECO_REPAIR is full or size, not $eco_repair"
}
if {$eco_repair eq "full" && "fast" ni $eco_corners} {
  utl::error FLW 968 "ECO_REPAIR=full repairs hold, which needs the fast corner in ECO_CORNERS"
}
if {$max_wire_length > 0} {
  repair_design -max_wire_length $max_wire_length -slew_margin 20 -cap_margin 20
} else {
  repair_design -slew_margin 20 -cap_margin 20
}
# Fanout above the Liberty's default_max_fanout of 8 that repair_design
# leaves: on run 20's top it fixed three of four such drivers and left
# _62570_/X at 9. Each such net is split here: the loads farthest from the
# driver, as many as exceed the limit plus one, move behind one new buffer
# at their centroid, so that the driver keeps at most the limit. Antenna
# diodes are no fanout.
set fanout_limit 8
set split 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= $fanout_limit} continue
  if {[[[$driver getInst] getMaster] isBlock]} continue
  lassign [$driver getAvgXY] found dx dy
  set far {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend far [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
  }
  set far [lrange [lsort -real -decreasing -index 0 $far] 0 [expr {[llength $loads] - $fanout_limit}]]
  set sx 0
  set sy 0
  set pins {}
  foreach entry $far {
    lassign $entry distance iterm x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend pins [sta::find_pin [$iterm getName]]
  }
  set n [llength $far]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -load_pins $pins \
    -location [list [ord::dbu_to_microns [expr {$sx / $n}]] [ord::dbu_to_microns [expr {$sy / $n}]]] \
    -buffer_name eco_fanout_$split -net_name eco_fanout_${split}_net
  incr split
}
utl::report "$split nets split for fanout above $fanout_limit"

# useful skew: a later clock for the registers that ECO_LATE_CLOCK names,
# or that the file ECO_LATE_CLOCK_FILE lists, since a list of a thousand
# registers is too long for one argument of the shell
set late_clock {}
if {[info exists ::env(ECO_LATE_CLOCK)]} {
  set late_clock $::env(ECO_LATE_CLOCK)
}
if {[info exists ::env(ECO_LATE_CLOCK_FILE)] && $::env(ECO_LATE_CLOCK_FILE) ne ""} {
  set late_file [open $::env(ECO_LATE_CLOCK_FILE)]
  set late_clock [concat $late_clock [read $late_file]]
  close $late_file
  if {![llength $late_clock]} {
    utl::error FLW 970 "ECO_LATE_CLOCK_FILE $::env(ECO_LATE_CLOCK_FILE) lists no register"
  }
}
if {[llength $late_clock]} {
  source [file join [file dirname [info script]] eco_late_clock.tcl]
  eco_late_clock $late_clock $::env(ECO_LATE_CLOCK_CELLS)
}

# Weak drivers on long wires. Some of the kit's gates come in one size only
# (nand3, nand4, nor4, xnor2, xor2, a22oi, o21ai, a221oi among them), so
# upsizing cannot mend one that drives a long wire. On run 20's top such
# gates on the worst paths drove 40 to 70 fF over 140 to 330 um and took
# 0.55 to 0.75 ns each, and the buffer after each another 0.35 ns from the
# slow edge. With ECO_DRIVER_BUFFER_LENGTH above 0, each such gate on the
# worst path to a failing endpoint, whose net spans more than that many
# microns (half the perimeter of its pins' box), gets an sg13g2_buf_4 beside
# it that takes over the wire; setup repair may then upsize the buffer.
set driver_length 0
if {[info exists ::env(ECO_DRIVER_BUFFER_LENGTH)]} {
  set driver_length $::env(ECO_DRIVER_BUFFER_LENGTH)
}
if {$driver_length > 0} {
  # largest size of each function in the libraries
  set largest [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(.+)_([0-9]+)$} [$master getName] all function size]} {
        if {![dict exists $largest $function] || [dict get $largest $function] < $size} {
          dict set largest $function $size
        }
      }
    }
  }
  set chosen [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    # from the endpoint back to the startpoint's output; the clock path
    # before it is left alone
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} break
      if {![$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isSequential]} break
      if {![regexp {^(.+)_([0-9]+)$} [$master getName] all function size]} continue
      if {[string match *buf* $function] || [string match *inv* $function] || $size < [dict get $largest $function]} continue
      set net [$iterm getNet]
      if {[dict exists $chosen [$net getName]] || [llength [$net getBTerms]]} continue
      set xs {}
      set ys {}
      foreach other [$net getITerms] {
        lassign [$other getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
      if {$span > $driver_length} {
        lassign [$iterm getAvgXY] found x y
        dict set chosen [$net getName] [list [$pin net] $x $y [$iterm getName] [$master getName] $span]
      }
    }
  }
  set count 0
  set listing [open $::env(REPORTS_DIR)/eco_driver_buffers.txt w]
  puts $listing "# net driver cell span_um"
  dict for {name entry} $chosen {
    lassign $entry net x y driver cell span
    puts $listing [format "%s %s %s %.1f" $name $driver $cell $span]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_drive_$count -net_name eco_drive_${count}_net
    incr count
  }
  close $listing
  utl::report "$count weak drivers on wires over $driver_length um buffered, see eco_driver_buffers.txt"
}

if {$eco_repair eq "full"} {
  repair_timing -setup -setup_margin 0.1
  repair_timing -hold -hold_margin 0.05
} else {
  repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_size_down
  report_worst_slack -max
  report_worst_slack -min
}

# legalization
# the cells that repair left alone are locked, so that only the new and the
# resized ones move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to route again
set pins_after [connections $block]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set touched {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "[llength $changed] cells added or resized, [dict size $touched] nets to route again"

# routing
if {$eco_grt eq "incremental"} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
} else {
  source $::env(FASTROUTE_TCL)
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
}
set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]
detailed_route {*}$route_args

# antennas
# a rerouted long net can break the antenna rule again, so each repair is
# followed by another detailed route
# The top allows three rounds and leaves what remains to sign-off: in run 19
# a net that the flow's five rounds could not mend kept each round's new
# diode and cost a full detailed route a round, and in run 20's ECO one round
# took the violations from 12 nets to 2, which sign-off then read.
set rounds 3
if {[info exists ::env(ECO_ANTENNA_ROUNDS)]} {
  set rounds $::env(ECO_ANTENNA_ROUNDS)
}
set round 0
while {[check_antennas] && $round < $rounds} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
  if {[info exists ::env(ECO_ANTENNA_LEFT)] && $::env(ECO_ANTENNA_LEFT)} {
    utl::warn FLW 964 "antenna violations remain after $round repairs, see eco_antennas.log"
  } else {
    utl::error FLW 961 "antenna violations remain after $round repairs"
  }
}
if {[detailed_route_num_drvs]} {
  utl::error FLW 962 "[detailed_route_num_drvs] routing violations remain"
}
if {![design_is_routed]} {
  utl::error FLW 963 "unrouted nets remain"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# estimated figures
# judge the result by sign-off, because the rerouted nets are estimated from
# placement here. One such net across the counter SRAMs read 0.10 pF here
# and 0.25 pF in the sign-off extraction.
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# results
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
