# Walks a clock net down through buffers and delay cells, and through the
# clk_cfg gate if asked, and returns the buffers that drive registers, every
# sink and every cell passed. The tree builder's dummy loads (clkload) are no
# sinks.
proc clock_fanout {net through_gates} {
  set leaves {}
  set sinks {}
  set cells {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match clkload* [$inst getName]]} continue
      if {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} [$master getName]]} {
        lappend nets [[$inst findITerm [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]] getNet]
        lappend cells $inst
      } elseif {[string match sg13g2_slgcp_* [$master getName]]} {
        if {$through_gates} {
          lappend nets [[$inst findITerm GCLK] getNet]
          lappend cells $inst
        } else {
          lappend sinks $iterm
        }
      } else {
        lappend sinks $iterm
        if {![$master isBlock]} {
          set drives_register 1
        }
      }
    }
    if {$drives_register && [$net getFirstOutput] ne "NULL"} {
      lappend leaves [[$net getFirstOutput] getInst]
    }
  }
  list $leaves $sinks $cells
}

proc pin_of {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# macro clock pins onto the nearest leaf of their own clock
# A leaf takes at most 8 loads, so a pin goes to a leaf with room within
# 150 um, or takes the place of one of its dummy loads. Failing both, it gets
# a buffer of its own beside the nearest leaf, on the same parent net.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set property [odb::dbStringProperty_find $inst clock_$pin]
    if {$property eq "NULL"} continue
    set root [$block findNet [$property getValue]]
    lassign [center [$iterm getBBox]] pin_x pin_y
    set nearest ""
    set best ""
    foreach leaf [lindex [clock_fanout $root 0] 0] {
      set net [[$leaf findITerm X] getNet]
      lassign [center [$leaf getBBox]] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $leaf]
      }
      set dummy ""
      foreach load [$net getITerms] {
        if {[string match clkload* [[$load getInst] getName]]} {
          set dummy [$load getInst]
        }
      }
      set full [expr {[llength [$net getITerms]] > 8}]
      if {($full && $dummy eq "") || $distance > [ord::microns_to_dbu 150]} continue
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net [expr {$full ? $dummy : ""}]]
      }
    }
    if {$nearest eq ""} {
      utl::error FLW 970 "[$root getName] has no leaf buffer for [$inst getName]/$pin"
    }
    if {$best ne ""} {
      lassign $best distance net dummy
      if {$dummy ne ""} {
        odb::dbInst_destroy $dummy
      }
    } else {
      # a full parent net hands the new buffer up the tree, to the first net
      # with a free load, at the cost of an earlier clock at this pin
      lassign $nearest distance leaf
      set upper $leaf
      set parent [[$upper findITerm A] getNet]
      while {[llength [$parent getITerms]] > 8} {
        set driver [$parent getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
          utl::error FLW 971 "no room on the tree of [$root getName] for a buffer of [$inst getName]/$pin"
        }
        set upper [$driver getInst]
        set parent [[$upper findITerm A] getNet]
      }
      set buffer [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_macro]
      $buffer setLocation {*}[$leaf getLocation]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block [$buffer getName]_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm X] connect $net
    }
    $iterm connect $net
    utl::report [format "%s/%s on %s, %.1f um from its buffer" [$inst getName] $pin [$net getName] \
      [ord::dbu_to_microns $distance]]
  }
}

# target latency of the top's clk_core registers
# the quadrant pins' mean arrival plus the middle of the quadrant's own
# insertion, from the clock tree paths of its slow timing view
set view [lsearch -inline -glob $::env(ADDITIONAL_SLOW_LIBS) */rte_quadrant_slow.lib]
if {$view eq "" || ![file readable $view]} {
  utl::error FLW 972 "no slow timing view of rte_quadrant in ADDITIONAL_SLOW_LIBS"
}
set handle [open $view]
set text [read $handle]
close $handle
if {![regexp {time_unit\s*:\s*"1ns"} $text]} {
  utl::error FLW 973 "$view does not give times in ns"
}
set insertion [dict create]
foreach {match side value} [regexp -all -inline {timing_type\s*:\s*(min|max)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text] {
  dict set insertion $side $value
}
if {[dict size $insertion] != 2} {
  utl::error FLW 974 "$view has no min and max clock tree path on clk_core"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set pin_arrivals [lmap quadrant [get_cells -filter "ref_name == rte_quadrant" *] {
  get_property [get_pins [get_full_name $quadrant]/clk_core] arrival_max_rise
}]
set target [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals] \
  + ([dict get $insertion min] + [dict get $insertion max]) / 2}]
utl::report [format "quadrant pins %s ns, insertion %.3f to %.3f ns, target %.3f ns" \
  [join [lmap arrival $pin_arrivals {format %.3f $arrival}] " "] [dict get $insertion min] [dict get $insertion max] $target]

# tap matching
# Long delay cells, then short ones, then buffers go in ahead of each
# register tap until the middle of its sinks' arrivals meets the target, so
# that every tap's latency follows the load of its own subtree. A cell's
# delay depends on the cell ahead of it, so each kind goes in one at a time
# for two rounds, which measures it, before the rest of the count, and the
# placement is legalized before every measurement.
set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_core_tap_([0-9]+|cfg)_buf$} [$inst getName]]} {
    lappend taps $inst
  }
}
set tap_pins [dict create]
foreach tap $taps {
  dict set tap_pins $tap [lmap iterm [lindex [clock_fanout [[$tap findITerm X] getNet] 1] 1] {pin_of $iterm}]
}

proc middle_arrival {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  list [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

set ::pads [dict create]
proc add_pads {tap cell count} {
  set name [$tap getName]
  lassign [$tap getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $name/A] -buffer_name ${name}_pad \
      -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 4}]]]
    dict incr ::pads $name
    [sta::sta_to_db_inst $pad] rename ${name}_pad_[dict get $::pads $name]
  }
}

# a trial cell goes in only where the shortfall exceeds the cell's delay at
# the slow corner, so that no trial overshoots
array set pad_least {sg13g2_dlygate4sd3_1 0.9 sg13g2_dlygate4sd1_1 0.45 sg13g2_buf_2 0.07}
foreach {cell rounding} {sg13g2_dlygate4sd3_1 floor sg13g2_dlygate4sd1_1 floor sg13g2_buf_2 round} {
  set delay [dict create]
  for {set round 0} {$round < 5} {incr round} {
    set added [dict create]
    foreach tap $taps {
      set shortfall [expr {$target - [lindex [middle_arrival [dict get $tap_pins $tap]] 0]}]
      if {$round >= 2 && [dict exists $delay $tap]} {
        set count [expr {max(0, int([tcl::mathfunc::$rounding [expr {$shortfall / [dict get $delay $tap]}]]))}]
      } else {
        set count [expr {$round < 2 && $shortfall > $pad_least($cell)}]
      }
      if {$count} {
        add_pads $tap $cell $count
        dict set added $tap [list $shortfall $count]
      }
    }
    if {![dict size $added]} break
    detailed_placement
    estimate_parasitics -placement
    dict for {tap entry} $added {
      lassign $entry before count
      set shortfall [expr {$target - [lindex [middle_arrival [dict get $tap_pins $tap]] 0]}]
      dict set delay $tap [expr {max(0.02, ($before - $shortfall) / $count)}]
    }
  }
}

foreach tap $taps {
  lassign [middle_arrival [dict get $tap_pins $tap]] middle spread
  utl::report [format "%-18s %4d sinks %2d pads  middle %.3f ns  spread %.3f ns" [$tap getName] \
    [llength [dict get $tap_pins $tap]] [expr {[dict exists $::pads [$tap getName]] ? [dict get $::pads [$tap getName]] : 0}] $middle $spread]
}

# repair
# Port budgets follow the built tree, so the constraints are read again
# before timing repair, from FLOW_SDC because SDC_FILE is unset by now. The
# repair buffers are legalized with the placement's reach of 1500 by 800 um,
# since the strip under the output FIFO has no free site near its endpoints,
# and the clock cells are held in place meanwhile, which keeps the matched
# latencies.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
set clock_cells {}
foreach port {clk_core clk_tdc clk_out} {
  lappend clock_cells {*}[lindex [clock_fanout [[$block findBTerm $port] getNet] 1] 2]
}
foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
}
detailed_placement -max_displacement {1500 800}
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
