# scan chains by location, stitched after global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 17
set chain_limit 1000
set strip [expr {20 * $dbu}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]

# clock domains
# A flop belongs to the clock that reaches its clock pin. The master clk_core
# reaches the clk_cfg flops through the divider's gate as well, so a
# generated clock wins over the others.
set reached [dict create]
foreach clock [all_clocks] {
  set generated [get_property $clock is_generated]
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} {
      dict lappend reached $inst [list [get_name $clock] $generated]
    }
  }
}

set domains [dict create]
set first_stages {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {![dict exists $reached $inst]} {
    utl::error FLW 961 "no clock reaches scan flop [$inst getName]"
  }
  set clocks [dict get $reached $inst]
  if {[lsearch -index 1 $clocks 1] >= 0} {
    set clocks [lsearch -all -inline -index 1 $clocks 1]
  }
  set clocks [lsort -unique [lmap entry $clocks {lindex $entry 0}]]
  if {[llength $clocks] != 1} {
    utl::error FLW 962 "scan flop [$inst getName] is clocked by [join $clocks {, }]"
  }
  set box [$inst getBBox]
  dict lappend domains [lindex $clocks 0] \
    [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[regexp {\.stage1(\[[0-9]+\])?\$} [string map {\\ {}} [$inst getName]]]} {
    lappend first_stages $inst
  }
}
set domains [lsort -stride 2 -index 0 $domains]

# chains per domain
# The plan comes from the flow settings, in chain order, because the
# constraints time each scan port against its chain's clock. Each domain
# must fit its planned chains.
set plan $::env(SCAN_CHAIN_CLOCKS)
if {[llength $plan] != $chains} {
  utl::error FLW 963 "SCAN_CHAIN_CLOCKS names [llength $plan] chains, and the top has $chains"
}
set share [dict create]
foreach clock $plan {
  dict incr share $clock
}
set counts [join [lmap {clock flops} $domains {format "%s %d" $clock [llength $flops]}] ", "]
if {[lsort [dict keys $share]] ne [dict keys $domains] || $plan ne [lsort $plan]} {
  utl::error FLW 968 "scan flops by domain: $counts; the chain plan $plan must name each domain once, in this order"
}
dict for {clock flops} $domains {
  if {[llength $flops] > [dict get $share $clock] * $chain_limit} {
    utl::error FLW 969 "scan flops by domain: $counts; $clock needs more than [dict get $share $clock] chains"
  }
}

# synchronizers
# The second stage is the flop that a first stage drives, since synthesis
# names it after the synchronizer's output.
set partner [dict create]
set synchronizer [dict create]
foreach inst $first_stages {
  dict set synchronizer $inst 1
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst && [[$iterm getMTerm] getName] eq "D" && [$load findITerm SCD] ne "NULL"} {
      dict set partner $inst $load
      dict set synchronizer $load 1
    }
  }
}

proc split_by_location {flops parts} {
  if {$parts == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $flops]
  set first_parts [expr {$parts / 2}]
  set cut [expr {[llength $flops] * $first_parts / $parts}]
  return [concat [split_by_location [lrange $sorted 0 $cut-1] $first_parts] \
    [split_by_location [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

proc serpentine {flops axis start direction strip} {
  set across [expr {3 - $axis}]
  set keyed {}
  foreach flop $flops {
    set column [expr {($direction * ([lindex $flop $axis] - $start)) / $strip}]
    set position [lindex $flop $across]
    lappend keyed [list $column [expr {$column % 2 ? -$position : $position}] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc port_buffer {block master name port input output} {
  set core [$block getCoreArea]
  set pin [$port getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
}

# scan pins
set pins {}
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    lappend pins [lrange [[$block findBTerm $name] getFirstPinLocation] 1 2]
  }
}
set pin_x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / [llength $pins]}]
set pin_y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]

# chain order
# Each domain's flops are cut into its chains by halving the longer side
# over and again. A chain runs out from its end nearer the scan pins through
# one half of its area and back through the other, serpentine over 20 um
# strips, so both of its ends lie on that side.
set chain_orders {}
dict for {clock flops} $domains {
  foreach group [split_by_location $flops [dict get $share $clock]] {
    set xs [lmap flop $group {lindex $flop 1}]
    set ys [lmap flop $group {lindex $flop 2}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    if {$x1 - $x0 >= $y1 - $y0} {
      set axis 1
      lassign [list $x0 $x1 $pin_x] low high pin
    } else {
      set axis 2
      lassign [list $y0 $y1 $pin_y] low high pin
    }
    if {abs($pin - $high) <= abs($pin - $low)} {
      lassign [list $high -1] start direction
    } else {
      lassign [list $low 1] start direction
    }
    set sorted [lsort -integer -index [expr {3 - $axis}] $group]
    set half [expr {[llength $sorted] / 2}]
    set outward [serpentine [lrange $sorted 0 $half-1] $axis $start $direction $strip]
    set back [serpentine [lrange $sorted $half end] $axis $start $direction $strip]
    set order [concat [lmap flop $outward {lindex $flop 0}] [lreverse [lmap flop $back {lindex $flop 0}]]]

    # Each first stage is followed by its own second stage, so that the chain
    # adds no load to a first stage's output.
    foreach inst $order {
      if {[dict exists $partner $inst] && [lsearch -exact $order [dict get $partner $inst]] >= 0} {
        set second [dict get $partner $inst]
        set order [lsearch -all -inline -exact -not $order $second]
        set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $second]
      }
    }

    # no synchronizer at either end, where a scan port would load it
    set inner [lsearch -exact -not [lmap inst $order {dict exists $synchronizer $inst}] 1]
    if {$inner < 0} {
      utl::error FLW 964 "a chain on $clock holds synchronizer flops only"
    }
    set order [concat [lindex $order $inner] [lreplace $order $inner $inner]]
    set flags [lmap inst $order {dict exists $synchronizer $inst}]
    set inner [expr {[llength $flags] - 1 - [lsearch -exact -not [lreverse $flags] 1]}]
    set order [concat [lreplace $order $inner $inner] [lindex $order $inner]]
    lappend chain_orders [list $clock $order]
  }
}

# stitch
# scan_in has no load before stitching, so each one gets its buffer here
set chain 0
foreach entry $chain_orders {
  lassign $entry clock order
  if {[llength $order] > $chain_limit} {
    utl::error FLW 965 "chain $chain holds [llength $order] flops, over $chain_limit"
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  port_buffer $block $buffer_master "scan_in_buffer_$chain" $scan_in $port_net $previous
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The RTL's constant on scan_out, a tie cell behind synthesis' port buffer,
  # gives way to the last flop.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  set net $port_net
  set loads 0
  set buffers {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 966 "scan_out\[$chain\] is not tied off"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      break
    }
    if {![string match sg13g2_buf_* $master] || [llength [$net getITerms]] != $loads + 1} {
      utl::error FLW 967 "scan_out\[$chain\] is driven by $master [$inst getName], not by a constant"
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
    set loads 1
  }
  foreach buffer $buffers {
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    if {$input ne $net} {
      odb::dbNet_destroy $input
    }
  }
  # with the floorplan's buffer removal the tie cell drives the port net
  # itself, and destroying that net would take the port with it
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne $port_net} {
      odb::dbNet_destroy $net
    }
  }
  port_buffer $block $buffer_master "scan_out_buffer_$chain" $scan_out $previous $port_net

  utl::report [format "chain %d on %s: %d flops, %s to %s" $chain $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr chain
}
dict for {clock flops} $domains {
  utl::report [format "%s: %d scan flops, chains %d" $clock [llength $flops] [dict get $share $clock]]
}

# chain order, scan_in first
set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach entry $chain_orders {
  set position 0
  foreach inst [lindex $entry 1] {
    puts $chain_file "$chain $position [$inst getName]"
    incr position
  }
  incr chain
}
close $chain_file
