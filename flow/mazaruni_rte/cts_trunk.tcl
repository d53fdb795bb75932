set block [ord::get_db_block]
set ::clock_macro_boxes {}
set quadrant_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set box [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    lappend ::clock_macro_boxes $box
    if {[[$inst getMaster] getName] eq "rte_quadrant"} {
      lappend quadrant_boxes $box
    }
  }
}
if {[llength $quadrant_boxes] != 4} {
  utl::error FLW 967 "found [llength $quadrant_boxes] rte_quadrant instances, not 4"
}

# floorplan as placed
# the bands lie above and below the quadrants, the channel between their
# rows and the spine between their columns
lassign [lindex [lsort -real -index 1 $quadrant_boxes] 0] - south_y - channel_y0
lassign [lindex [lsort -real -index 1 $quadrant_boxes] end] - channel_y1 - band_y
set by_x [lsort -real -index 0 $quadrant_boxes]
set center_x [expr {([lindex $by_x 0 2] + [lindex $by_x end 0]) / 2}]
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]

# A point inside a macro, or within 8 um of one, moves to the nearest free
# side, so that no clock buffer lands on a quadrant or an SRAM.
proc clear_of_macros {x y} {
  set margin 8.0
  foreach box $::clock_macro_boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $margin}]
    set y0 [expr {$y0 - $margin}]
    set x1 [expr {$x1 + $margin}]
    set y1 [expr {$y1 + $margin}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc clock_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  lassign [clear_of_macros $x $y] x y
  # the buffer takes a name of its own, since a netlist declares instances
  # and nets in one scope
  set inst [odb::dbInst_create $block $master ${name}_buf]
  $inst setLocation [ord::microns_to_dbu [expr {$x - [ord::dbu_to_microns [$master getWidth]] / 2}]] \
    [ord::microns_to_dbu [expr {$y - [ord::dbu_to_microns [$master getHeight]] / 2}]]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# Buffers stand at equal steps of at most spacing along a path of straight
# legs, the last one at its end, which names the line and its output net.
proc clock_line {name cell input path spacing} {
  set legs {}
  set length 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend legs [list $from $to $leg]
    set length [expr {$length + $leg}]
  }
  set count [expr {max(1, int(ceil($length / $spacing - 1e-6)))}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set distance [expr {$length * $step / $count}]
    foreach leg $legs {
      lassign $leg from to leg_length
      if {$distance <= $leg_length + 1e-6} break
      set distance [expr {$distance - $leg_length}]
    }
    set fraction [expr {$leg_length > 0 ? min(1.0, $distance / $leg_length) : 1.0}]
    set x [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}]
    set y [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]
    set net [clock_buffer [expr {$step == $count ? $name : "${name}_$step"}] $cell $x $y $net]
  }
  utl::report [format "%s: %.0f um, %d buffers" $name $length $count]
  return $net
}

proc sink_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc port_point {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

# Sinks are halved across the longer side of their box, at the median,
# until a group holds at most max_load sinks within max_span, so that every
# group carries about the same load.
proc split_group {sinks max_load max_span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max_load && max($width, $height) <= $max_span} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $max_load $max_span] \
    [split_group [lrange $sorted $half end] $max_load $max_span]
}

proc move_sinks {sinks net} {
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# The feed leaves its node along the spine or the channel first and turns
# towards the tap, unless that corner lies on a macro.
proc feed_path {node x y} {
  lassign $node net node_x node_y
  set corner [list $node_x $y]
  if {[clear_of_macros {*}$corner] ne $corner} {
    set corner [list $x $node_y]
  }
  list [list $node_x $node_y] $corner [list $x $y]
}

# The nearest node with room under the fanout limit of 8 feeds a tap.
proc nearest_node {x y} {
  set ranked {}
  foreach node $::clock_nodes {
    lassign $node net node_x node_y
    if {[llength [$net getITerms]] > 8} continue
    lappend ranked [list [expr {abs($node_x - $x) + abs($node_y - $y)}] $node]
  }
  if {![llength $ranked]} {
    utl::error FLW 963 "no trunk node with room for a tap at $x $y"
  }
  lindex [lsort -real -index 0 $ranked] 0 1
}

if {![info exists ::env(CTS_ARGS)] || $::env(CTS_ARGS) eq ""} {
  utl::error FLW 964 "CTS_ARGS must give the tree builder's settings"
}
set clock_cell sg13g2_buf_16
set feed_cell sg13g2_buf_8
set line_spacing 400.0
set tree_nets {}

# macro clock pins off the tree
# the tree builder clocks SRAMs on a shallow tree of their own, ahead of the
# registers, so each pin is taken off here and hung on a leaf of its own
# clock once the tree is built
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "rte_quadrant"} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || ![regexp {^[AB]_CLK$} $pin]} continue
    set clock [[$iterm getNet] getName]
    odb::dbStringProperty_create $inst clock_$pin $clock
    $iterm disconnect
    utl::report "[$inst getName]/$pin taken off $clock"
  }
}

# clk_core sinks
set core_net [$block findNet clk_core]
set quadrant_pins {}
set registers {}
set cfg_gate ""
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "rte_quadrant"} {
    lappend quadrant_pins [sink_point $iterm]
  } elseif {[string match sg13g2_slgcp_* [$master getName]]} {
    set cfg_gate [sink_point $iterm]
  } else {
    lappend registers [sink_point $iterm]
  }
}
if {[llength $quadrant_pins] != 4} {
  utl::error FLW 960 "clk_core reaches [llength $quadrant_pins] quadrant pins, not 4"
}
if {$cfg_gate eq ""} {
  utl::error FLW 961 "no clock gate for clk_cfg on clk_core"
}
foreach sink [concat $quadrant_pins $registers [list $cfg_gate]] {
  [lindex $sink 0] disconnect
}

# trunk
# west along the channel to the spine centre, then north and south with
# equal legs to taps level with the quadrant clock pins
set pin_heights [lsort -real -unique [lmap pin $quadrant_pins {lindex $pin 2}]]
if {[llength $pin_heights] != 2} {
  utl::error FLW 962 "quadrant clock pins lie at [llength $pin_heights] heights, not 2"
}
lassign $pin_heights south_tap_y north_tap_y
set middle_y [expr {($north_tap_y + $south_tap_y) / 2}]
lassign [port_point clk_core] port_x port_y

set port_net [clock_buffer clk_core_port $clock_cell [expr {$core_x0 + 3}] $port_y $core_net]
set centre_net [clock_line clk_core_trunk_west $clock_cell $port_net \
  [list [list $core_x0 $port_y] [list $center_x $port_y] [list $center_x $middle_y]] $line_spacing]
set north_net [clock_line clk_core_trunk_north $clock_cell $centre_net \
  [list [list $center_x $middle_y] [list $center_x $north_tap_y]] $line_spacing]
set south_net [clock_line clk_core_trunk_south $clock_cell $centre_net \
  [list [list $center_x $middle_y] [list $center_x $south_tap_y]] $line_spacing]

# quadrant taps
foreach side {north south} net [list $north_net $south_net] y [list $north_tap_y $south_tap_y] {
  set tap [clock_buffer clk_core_quadrants_$side $clock_cell $center_x $y $net]
  move_sinks [lsearch -all -inline -exact -index 2 -real $quadrant_pins $y] $tap
}

# top registers by band
set north_band {}
set south_band {}
set middle {}
foreach sink $registers {
  set y [lindex $sink 2]
  if {$y >= $band_y} {
    lappend north_band $sink
  } elseif {$y < $south_y} {
    lappend south_band $sink
  } else {
    lappend middle $sink
  }
}

# trunk extensions to each band, at the mean height of its registers
clock_line clk_core_trunk_north_band $clock_cell $north_net \
  [list [list $center_x $north_tap_y] [list $center_x [lindex [centroid $north_band] 1]]] $line_spacing
clock_line clk_core_trunk_south_band $clock_cell $south_net \
  [list [list $center_x $south_tap_y] [list $center_x [lindex [centroid $south_band] 1]]] $line_spacing
set ::clock_nodes {}
foreach inst [$block getInsts] {
  if {[string match clk_core_trunk_* [$inst getName]]} {
    lassign [[$inst findITerm X] getAvgXY] found x y
    lappend ::clock_nodes [list [[$inst findITerm X] getNet] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# register groups
# Each group of about equal load gets its tap at its centroid, fed from the
# nearest trunk node, after DLWUC: Distance and Load Weight Updated
# Clustering-Based Clock Distribution for SOC Architecture, section 3. The
# taps are matched to the quadrants' latency after the tree is built.
set groups {}
foreach band [list $north_band $middle $south_band] {
  set groups [concat $groups [split_group $band 320 700]]
}
set number 0
foreach group $groups {
  lassign [centroid $group] x y
  lassign [clear_of_macros $x $y] x y
  set node [nearest_node $x $y]
  set tap [clock_line clk_core_tap_$number $feed_cell [lindex $node 0] [feed_path $node $x $y] $line_spacing]
  move_sinks $group $tap
  lappend tree_nets [$tap getName]
  utl::report [format "clk_core_tap_%d: %d sinks at %.0f %.0f, from %s" $number [llength $group] $x $y [[lindex $node 0] getName]]
  incr number
}

# clk_cfg gate
# the gate has a tap of its own, so that its registers can be matched to the
# others through the gate's delay
lassign $cfg_gate iterm x y
set node [nearest_node $x $y]
set tap [clock_line clk_core_tap_cfg $feed_cell [lindex $node 0] [feed_path $node $x $y] $line_spacing]
$iterm connect $tap
set cfg_net [[[$iterm getInst] findITerm GCLK] getNet]
lappend tree_nets [$cfg_net getName]

# clk_tdc H-tree
# a binary tree along the north band, from the middle of each lane's pins up
# through the midpoints of pairs, so that the legs are equal when the lanes
# are evenly spaced
set tdc_net [$block findNet clk_tdc]
set tdc_sinks {}
foreach iterm [$tdc_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tdc_sinks [sink_point $iterm]
    $iterm disconnect
  }
}
set tree_y [lindex [centroid $tdc_sinks] 1]
set levels [list [lmap lane {0 1 2 3 4 5 6 7} {
  expr {([lindex [port_point "tdc_valid\[$lane\]"] 0] + [lindex [port_point "tdc_ready\[$lane\]"] 0]) / 2}
}]]
while {[llength [lindex $levels 0]] > 1} {
  set levels [linsert $levels 0 [lmap {west east} [lindex $levels 0] {expr {($west + $east) / 2}}]]
}
lassign [port_point clk_tdc] port_x port_y
set nets [list [clock_line clk_tdc_root $clock_cell $tdc_net \
  [list [list $port_x $port_y] [list $port_x $tree_y] [list [lindex $levels 0 0] $tree_y]] $line_spacing]]
foreach level {1 2 3} {
  set next {}
  foreach x [lindex $levels $level] {
    set parent [expr {[llength $next] / 2}]
    set name [expr {$level == 3 ? "clk_tdc_lane_[llength $next]" : "clk_tdc_level${level}_[llength $next]"}]
    lappend next [clock_line $name $clock_cell [lindex $nets $parent] \
      [list [list [lindex $levels [expr {$level - 1}] $parent] $tree_y] [list $x $tree_y]] $line_spacing]
  }
  set nets $next
}

# each sink to the lane tap nearest to it
set lane_x [lindex $levels 3]
set members [dict create]
foreach sink $tdc_sinks {
  set ranked [lsort -real -index 0 [lmap x $lane_x net $nets {list [expr {abs($x - [lindex $sink 1])}] $net}]]
  dict lappend members [lindex $ranked 0 1] $sink
}
foreach net $nets {
  if {![dict exists $members $net]} {
    utl::error FLW 966 "no clk_tdc register lies nearest to [$net getName]"
  }
  move_sinks [dict get $members $net] $net
  lappend tree_nets [$net getName]
  utl::report "[$net getName]: [llength [dict get $members $net]] sinks"
}

# clk_out gets a plain tree from its south pin
lappend tree_nets clk_out

# room for the tree
# The placement fills some rows to their last site (the strip under the
# output FIFO, the channel west of the spine), and there the legalizer after
# the tree fails (DPL-0036), since it moves a cell at most 240 um. A
# placeholder of the tree's buffer stands on every fourth sink, and on every
# sink in the channel, while the design is legalized, fixed in place so that
# the sink moves aside, and is removed again, so that every leaf buffer finds
# a gap within reach.
set placeholders {}
set buffer_list [lindex $::env(CTS_ARGS) [expr {[lsearch -exact $::env(CTS_ARGS) -buf_list] + 1}]]
set master [[ord::get_db] findMaster [lindex $buffer_list end]]
if {$master eq "NULL"} {
  utl::error FLW 965 "CTS_ARGS must name the tree's buffers with -buf_list"
}
foreach name $tree_nets {
  set index 0
  foreach iterm [[$block findNet $name] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [sink_point $iterm] - x y
    if {[incr index] % 4 && ($y < $channel_y0 || $y > $channel_y1)} continue
    set inst [odb::dbInst_create $block $master clock_placeholder_[llength $placeholders]]
    $inst setLocation {*}[[$iterm getInst] getLocation]
    $inst setPlacementStatus FIRM
    lappend placeholders $inst
  }
}
detailed_placement -max_displacement {1500 800}
foreach inst $placeholders {
  odb::dbInst_destroy $inst
}
utl::report "[llength $placeholders] placeholders held room for the tree"

# the tree builder works only below the taps
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
utl::report "[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clk_*]] clock buffers placed by script"
