# usage: openroad -exit -no_init scripts/check_top_floorplan.tcl (env TOP_DB, TOP_CONFIG, optional TOP_SDC)
set failures 0

proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "pass $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc near {a b} {
  expr {abs($a - $b) < 0.0015}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# inputs
foreach name {TOP_DB TOP_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FLOORPLAN CHECK FAIL: $name is not set or not readable"
    exit 1
  }
}
set sdc_file [file normalize [file join [file dirname [info script]] .. constraints mazaruni_rte.func.sdc]]
if {[info exists ::env(TOP_SDC)]} {
  set sdc_file $::env(TOP_SDC)
}
if {![file readable $sdc_file]} {
  puts "FLOORPLAN CHECK FAIL: no constraints at $sdc_file"
  exit 1
}

# flow settings
set config [read [open $::env(TOP_CONFIG)]]
proc setting {text name} {
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*)$" $text -> value]} {
    return ""
  }
  return [string trim $value]
}
proc number {name} {
  global config
  set value [setting $config $name]
  if {![string is double -strict $value]} {
    puts "FLOORPLAN CHECK FAIL: $name in $::env(TOP_CONFIG) is '$value', not a number"
    exit 1
  }
  return $value
}
foreach name {NORTH_BAND SOUTH_BAND SPINE_WIDTH QUAD_CHANNEL FIFO_GAP EDGE_MARGIN LANE_SPAN PLACE_DENSITY} {
  set $name [number $name]
}

# routing layers
# The top's config leaves the layers to the platform, and global routing
# takes them from FASTROUTE_TCL when that is set, so both places are read.
set platform [setting $config PLATFORM]
set platform_config [read [open $::env(FLOW_HOME)/platforms/$platform/config.mk]]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set layer($name) [setting $config $name]
  if {$layer($name) eq ""} {
    set layer($name) [setting $platform_config $name]
  }
}
set layers "$layer(MIN_ROUTING_LAYER)-$layer(MAX_ROUTING_LAYER)"
check routing_layers [expr {$layer(MIN_ROUTING_LAYER) in {Metal1 Metal2} && $layer(MAX_ROUTING_LAYER) eq "Metal5"}] \
  "signals on $layers, none above Metal5"
set fastroute [setting $config FASTROUTE_TCL]
if {$fastroute ne ""} {
  set fastroute [string map [list {$(FLOW_DIR)} [file dirname [file normalize $::env(TOP_CONFIG)]]] $fastroute]
  if {![file readable $fastroute]} {
    puts "FLOORPLAN CHECK FAIL: FASTROUTE_TCL $fastroute is not readable"
    exit 1
  }
  set found [regexp -line {^\s*set_routing_layers\s+-signal\s+(\S+)} [read [open $fastroute]] -> signal]
  check global_route_layers [expr {$found && $signal eq $layers}] \
    "[file tail $fastroute] sets [expr {$found ? $signal : "no signal layers"}], settings give $layers"
}

# placed database
# Only the standard cells get Liberty, which is all that the clocks at the
# top's own flops need. The SDC's bounds on the quadrants' reset pins then
# warn (STA-1551), because those pins have no timing.
read_liberty $::env(FLOW_HOME)/platforms/$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(TOP_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# outline as the floorplan derives it
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set quad_master [$db findMaster rte_quadrant]
set fifo_master [$db findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set quad_width [microns [$quad_master getWidth]]
set quad_height [microns [$quad_master getHeight]]
set fifo_width [microns [$fifo_master getWidth]]

set core_x0 [snap_up $EDGE_MARGIN $site_width]
set core_y0 [snap_up $EDGE_MARGIN $row_height]
set core_x1 [expr {$core_x0 + [snap_up [expr {2 * $quad_width + $SPINE_WIDTH}] $site_width]}]
set south_y [expr {$core_y0 + [snap_up $SOUTH_BAND $row_height]}]
set north_y [expr {$south_y + [snap_down [expr {$quad_height + $QUAD_CHANNEL}] $row_height]}]
set band_y [expr {$north_y + $quad_height}]
set core_y1 [expr {$core_y0 + [snap_up [expr {$band_y - $core_y0 + $NORTH_BAND}] $row_height]}]
set wanted_core [list $core_x0 $core_y0 $core_x1 $core_y1]
set wanted_die [list 0 0 [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]]
set found_core [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}]
set found_die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $value}]
check die [tcl::mathfunc::min {*}[lmap a $found_die b $wanted_die {near $a $b}]] \
  "[format {%.3f x %.3f} [lindex $found_die 2] [lindex $found_die 3]], derived [format {%.3f x %.3f} {*}[lrange $wanted_die 2 3]]"
check core [tcl::mathfunc::min {*}[lmap a $found_core b $wanted_core {near $a $b}]] \
  "[format {%.3f %.3f %.3f %.3f} {*}$found_core], derived [format {%.3f %.3f %.3f %.3f} {*}$wanted_core]"

# quadrants
set spine_x0 [expr {$core_x0 + $quad_width}]
set spine_x1 [expr {$core_x1 - $quad_width}]
set center_x [expr {($spine_x0 + $spine_x1) / 2}]
set places [dict create \
  u_quad_nw [list $core_x0 $north_y R0] \
  u_quad_ne [list $spine_x1 $north_y MY] \
  u_quad_sw [list $core_x0 $south_y R0] \
  u_quad_se [list $spine_x1 $south_y MY]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
dict for {name place} $places {
  lassign $place x y orientation
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "rte_quadrant"} {
    check "quadrant $name" 0 "no rte_quadrant instance of that name"
    continue
  }
  lassign [$inst getLocation] found_x found_y
  set box [$inst getBBox]
  set quad_box($name) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
  check "quadrant $name" [expr {[near [microns $found_x] $x] && [near [microns $found_y] $y] && [$inst getOrient] eq $orientation}] \
    [format "%s at (%.3f, %.3f), derived %s at (%.3f, %.3f)" [$inst getOrient] [microns $found_x] [microns $found_y] $orientation $x $y]
}

# spine, channels and bands
if {[array size quad_box] == 4} {
  foreach {row west east} {north u_quad_nw u_quad_ne south u_quad_sw u_quad_se} {
    set spine [expr {[lindex $quad_box($east) 0] - [lindex $quad_box($west) 2]}]
    check "spine $row" [expr {$spine >= $SPINE_WIDTH - 0.0015 && $spine < $SPINE_WIDTH + $site_width}] \
      [format "%.2f um between %s and %s, SPINE_WIDTH %s" $spine $west $east $SPINE_WIDTH]
  }

  # QUAD_CHANNEL is snapped down to rows, and the specification's plain
  # channel is at most 30 um
  foreach {side north south} {west u_quad_nw u_quad_sw east u_quad_ne u_quad_se} {
    set channel [expr {[lindex $quad_box($north) 1] - [lindex $quad_box($south) 3]}]
    check "channel $side" [expr {$channel <= $QUAD_CHANNEL + 0.0015 && $channel > $QUAD_CHANNEL - $row_height && $channel <= 30.0015}] \
      [format "%.2f um between %s and %s, QUAD_CHANNEL %s, at most 30" $channel $north $south $QUAD_CHANNEL]
  }
  set north_band [expr {[lindex $found_core 3] - max([lindex $quad_box(u_quad_nw) 3], [lindex $quad_box(u_quad_ne) 3])}]
  set south_band [expr {min([lindex $quad_box(u_quad_sw) 1], [lindex $quad_box(u_quad_se) 1]) - [lindex $found_core 1]}]
  check north_band [expr {$north_band >= $NORTH_BAND - 0.0015 && $north_band < $NORTH_BAND + $row_height}] \
    [format "%.2f um deep, NORTH_BAND %s" $north_band $NORTH_BAND]
  check south_band [expr {$south_band >= $SOUTH_BAND - 0.0015 && $south_band < $SOUTH_BAND + $row_height}] \
    [format "%.2f um deep, SOUTH_BAND %s" $south_band $SOUTH_BAND]
}

# output FIFO macros
# The low word's macro goes west. Each sits in the south band with its pins
# facing south, and the gap between them is centred under the spine.
set fifo_y [expr {$core_y0 + [snap_down [expr {$south_y - [microns [$fifo_master getHeight]] - $core_y0}] $row_height]}]
set fifo_places [dict create \
  {u_out_fifo.g_macro[0].u_sram.u_macro} [expr {$core_x0 + [snap_down [expr {$center_x - $FIFO_GAP / 2.0 - $fifo_width - $core_x0}] $site_width]}] \
  {u_out_fifo.g_macro[1].u_sram.u_macro} [expr {$core_x0 + [snap_up [expr {$center_x + $FIFO_GAP / 2.0 - $core_x0}] $site_width]}]]
dict for {name x} $fifo_places {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL" || [$inst getMaster] ne $fifo_master} {
    check "fifo $name" 0 "no [$fifo_master getName] instance of that name"
    continue
  }
  lassign [$inst getLocation] found_x found_y
  set box [$inst getBBox]
  set fifo_box($name) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
  check "fifo $name" [expr {[near [microns $found_x] $x] && [near [microns $found_y] $fifo_y] && [$inst getOrient] eq "R0"}] \
    [format "%s at (%.3f, %.3f), derived R0 at (%.3f, %.3f)" [$inst getOrient] [microns $found_x] [microns $found_y] $x $fifo_y]
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    lappend pin_y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  }
  set middle [expr {([lindex $fifo_box($name) 1] + [lindex $fifo_box($name) 3]) / 2}]
  set below [llength [lmap y $pin_y {if {$y < $middle} {set y} else continue}]]
  check "fifo_pins $name" [expr {[llength $pin_y] > 0 && $below == [llength $pin_y]}] \
    "$below of [llength $pin_y] connected signal pins in the southern half"
  check "fifo_band $name" [expr {[lindex $fifo_box($name) 1] >= [lindex $found_core 1] - 0.0015 && [lindex $fifo_box($name) 3] <= $south_y + 0.0015}] \
    [format "from %.2f to %.2f, south band from %.2f to %.2f" [lindex $fifo_box($name) 1] [lindex $fifo_box($name) 3] [lindex $found_core 1] $south_y]
}
if {[array size fifo_box] == 2} {
  lassign [dict keys $fifo_places] low high
  set gap [expr {[lindex $fifo_box($high) 0] - [lindex $fifo_box($low) 2]}]
  set offset [expr {([lindex $fifo_box($high) 0] + [lindex $fifo_box($low) 2]) / 2 - $center_x}]
  check fifo_gap [expr {$gap >= $FIFO_GAP - 0.0015 && abs($offset) < $site_width}] \
    [format "%.2f um, FIFO_GAP %s, centre %.2f um off the spine's" $gap $FIFO_GAP $offset]
}

# every macro inside the core, and no overlap with a macro or a cell
check macro_count [expr {[llength $macros] == 6}] "[llength $macros] macros, 4 quadrants and 2 FIFO SRAMs wanted"
set overlaps {}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  check "inside [string map {\\ {}} [$inst getName]]" $inside [format "%.2f %.2f %.2f %.2f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    if {$macro eq $inst || ([[$inst getMaster] isBlock] && [$macro getId] < [$inst getId])} {
      continue
    }
    set area [$macro getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      lappend overlaps "[$inst getName] on [$macro getName]"
    }
  }
}
check macro_overlaps [expr {[llength $overlaps] == 0}] \
  "[llength $overlaps] instances overlap a macro[expr {[llength $overlaps] ? ", such as [lindex $overlaps 0]" : ""}]"

# utilization: the top's standard cells over the core less its macros
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^sg13g2_s?df} [$master getName]]} {
    incr flops
    if {[string match sg13g2_sdf* [$master getName]]} {
      lappend scan_flops $inst
    }
  }
}
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
check utilization [expr {$cell_area > 0 && $utilization <= 100.0 * $PLACE_DENSITY}] \
  [format "%.1f%% (%.0f um2 of cells in %.0f um2 of free core), at most PLACE_DENSITY %s" \
    $utilization $cell_area $free_area $PLACE_DENSITY]

# pins by interface
# Lanes each take LANE_SPAN about the middle of the north edge, clk_core and
# the resets face the western plain channel, and the configuration port and
# quadrant controls lie in the north band.
set interfaces {
  lanes {^(tdc_valid|tdc_ready|tdc_data)\[} north lane
  clk_tdc {^clk_tdc$} north middle
  stream {^(out_valid|out_ready|out_data\[)} south any
  clk_out {^clk_out$} south middle
  clock_and_resets {^(clk_core|rst_n|rst_quad_n\[|rst_tdc_n|rst_out_n)} west channel
  configuration {^(s_axi_|cfg_phase$)} west north_band
  clock_stop {^(quad_stop_req|quad_running)\[} west north_band
  test {^(test_mode$|scan_en$|scan_in\[|scan_out\[)} east any
}
set rule_text {lane "within its lane's span" middle "at the middle" channel "facing the western channel"
  north_band "in the north band" any "anywhere"}
foreach {interface pattern edge rule} $interfaces {
  set pin_count($interface) 0
  set misplaced($interface) {}
}
set unassigned {}
set channel_y0 [expr {$south_y + $quad_height}]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set interface ""
  foreach {candidate pattern edge rule} $interfaces {
    if {[regexp $pattern $name]} {
      set interface $candidate
      break
    }
  }
  if {$interface eq ""} {
    lappend unassigned $name
    continue
  }
  incr pin_count($interface)
  set pins [$term getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend misplaced($interface) "$name unplaced"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set found_edge [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
    [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
  switch $rule {
    lane {
      regexp {\[([0-9]+)\]} $name -> bit
      set lane [expr {[string match tdc_data* $name] ? $bit / 27 : $bit}]
      set x0 [expr {$center_x + ($lane - 4) * $LANE_SPAN}]
      set placed [expr {$x >= $x0 && $x <= $x0 + $LANE_SPAN}]
    }
    middle { set placed [expr {abs($x - $center_x) <= 2.4}] }
    channel { set placed [expr {$y >= $channel_y0 && $y <= $north_y}] }
    north_band { set placed [expr {$y >= $band_y}] }
    default { set placed 1 }
  }
  if {$found_edge ne $edge || !$placed} {
    lappend misplaced($interface) [format "%s on the %s edge at (%.2f, %.2f)" $name $found_edge $x $y]
  }
}
foreach {interface pattern edge rule} $interfaces {
  set bad [llength $misplaced($interface)]
  check "pins $interface" [expr {$pin_count($interface) > 0 && $bad == 0}] \
    "$pin_count($interface) pins on the $edge edge [dict get $rule_text $rule], $bad misplaced[expr {$bad ? ", such as [lindex $misplaced($interface) 0]" : ""}]"
}
check pins_assigned [expr {[llength $unassigned] == 0}] \
  "[llength $unassigned] ports outside every interface[expr {[llength $unassigned] ? ", such as [lindex $unassigned 0]" : ""}]"

# scan ports: the top's 17 chains and the quadrants' eight each
set scan_ports [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_in\[*}]]
check scan_ports [expr {$scan_ports == 49}] "scan_in and scan_out $scan_ports bits wide, 49 wanted"
check scan_flops [expr {$flops > 0 && [llength $scan_flops] == $flops}] "[llength $scan_flops] of $flops flops are scan flops"

# scan chains
# A scan input is traced back through buffers to a flop output or a port.
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return $term
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set chains 17
set chain_limit 1000
set is_scan_flop [dict create]
foreach inst $scan_flops {
  dict set is_scan_flop $inst 1
}
set following [dict create]
foreach inst $scan_flops {
  set source [scan_source [[$inst findITerm SCD] getNet]]
  if {$source eq "NULL"} {
    continue
  }
  if {[string match *dbBTerm* $source]} {
    dict lappend following [$source getName] $inst
  } elseif {[[$source getMTerm] getName] eq "Q" && [dict exists $is_scan_flop [$source getInst]] && [$source getInst] ne $inst} {
    dict lappend following [$source getInst] $inst
  }
}
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[dict exists $following "scan_in\[$chain\]"]} {
    incr stitched
  }
}
if {$stitched == 0} {
  check chains 0 "not stitched: no scan_in\[0\] to scan_in\[[expr {$chains - 1}]\] reaches a scan flop's SCD in this database"
} else {
  read_sdc $sdc_file
  set on_chain [dict create]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set heads [expr {[dict exists $following "scan_in\[$chain\]"] ? [dict get $following "scan_in\[$chain\]"] : {}}]
    set term [$block findBTerm "scan_out\[$chain\]"]
    set tail [expr {$term eq "NULL" ? "NULL" : [scan_source [$term getNet]]}]
    if {[llength $heads] != 1 || $tail eq "NULL" || [string match *dbBTerm* $tail] || [[$tail getMTerm] getName] ne "Q"} {
      check "chain $chain" 0 "scan_in\[$chain\] reaches [llength $heads] scan flops, scan_out\[$chain\] has no flop output behind it"
      continue
    }
    set tail [$tail getInst]
    set flop [lindex $heads 0]
    set order [list $flop]
    set seen [dict create $flop 1]
    set broken ""
    while {$flop ne $tail} {
      set next [expr {[dict exists $following $flop] ? [dict get $following $flop] : {}}]
      if {[llength $next] != 1} {
        set broken "[llength $next] scan inputs follow [$flop getName]"
        break
      }
      set flop [lindex $next 0]
      if {[dict exists $on_chain $flop] || [dict exists $seen $flop]} {
        set broken "[$flop getName] is reached twice"
        break
      }
      lappend order $flop
      dict set seen $flop 1
    }
    foreach inst $order {
      dict lappend on_chain $inst $chain
    }
    if {$broken ne ""} {
      check "chain $chain" 0 "broken after [llength $order] flops: $broken"
      continue
    }
    check "chain $chain" [expr {[llength $order] <= $chain_limit}] \
      "[llength $order] flops from scan_in\[$chain\] to scan_out\[$chain\], at most $chain_limit"

    # one clock domain by the clock that reaches each flop's clock pin
    set domains [dict create]
    set unclear 0
    foreach inst $order {
      set clocks [lsort [lmap clock [get_property [get_pins "[$inst getName]/CLK"] clocks] {get_name $clock}]]
      if {[llength $clocks] != 1} {
        incr unclear
      }
      dict incr domains [expr {[llength $clocks] ? [join $clocks " and "] : "no clock"}]
    }
    check "chain_domain $chain" [expr {[dict size $domains] == 1 && $unclear == 0}] \
      [join [lmap {clock count} $domains {format "%d on %s" $count $clock}] ", "]

    # synchronizer first stages hold the register name stage1
    set last [string map {\\ {}} [$tail getName]]
    check "chain_end $chain" [expr {![regexp {\.stage1(\[[0-9]+\])?(\$|$)} $last]}] "ends on $last"
  }
  set left [llength [lmap inst $scan_flops {if {[dict exists $on_chain $inst]} continue else {set inst}}]]
  set twice [llength [lmap {inst list} $on_chain {if {[llength $list] > 1} {set inst} else continue}]]
  check chain_cover [expr {$left == 0 && $twice == 0}] \
    "[llength $scan_flops] scan flops, $left on no chain, $twice on more than one"
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
