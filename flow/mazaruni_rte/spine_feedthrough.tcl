# Every top signal between the north band, the spine and the south band is
# steered through buffers placed in the spine by net: the quadrants fill the
# die from edge to edge below Metal5, and the resizer buffers long wires
# along Steiner trees that ignore the quadrant abstracts, so a net left to
# itself routes straight across a quadrant. A buffer at the spine's north
# end takes the sinks that lie south of the band, one at its south end the
# sinks in the south band, and one in the spine at channel height the sinks
# of a port on the channel. The north and south buffers stand inside the
# spine, below and above its ends.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_4]

set quadrant_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rte_quadrant"} {
    lappend quadrant_boxes [$inst getBBox]
  }
}
set north_y0 0
set south_y1 1e12
set spine_x0 0
set spine_x1 1e12
set center_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach box $quadrant_boxes {
  set north_y0 [expr {max($north_y0, [$box yMax])}]
  set south_y1 [expr {min($south_y1, [$box yMin])}]
  if {[$box xMax] <= $center_x} {
    set spine_x0 [expr {max($spine_x0, [$box xMax])}]
  } else {
    set spine_x1 [expr {min($spine_x1, [$box xMin])}]
  }
}
set channel_y 0
foreach box $quadrant_boxes {
  if {[$box yMin] > $south_y1 && [$box xMax] <= $center_x} {
    set channel_y [$box yMin]
  }
}
set margin [ord::microns_to_dbu 8.0]

proc region_of {x y} {
  upvar north_y0 north_y0 south_y1 south_y1 spine_x0 spine_x0 spine_x1 spine_x1 margin margin
  if {$y >= $north_y0} { return north }
  if {$y <= $south_y1} { return south }
  if {$x >= $spine_x0 - $margin && $x <= $spine_x1 + $margin} { return spine }
  return channel
}

proc pin_xy {pin} {
  if {[string match *dbITerm* $pin]} {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
      lassign [[$pin getInst] getLocation] x y
    }
  } else {
    lassign [$pin getFirstPinLocation] found x y
  }
  list $x $y
}

set count 0
proc add_buffer {net sinks x y} {
  upvar block block master master count count
  set name "spine_feed_$count"
  incr count
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  foreach sink $sinks {
    if {[string match *dbITerm* $sink]} {
      $sink disconnect
      $sink connect $out
    } else {
      # A netlist names a port's net after the port, so the net that the
      # port leaves must not keep the port's name: written as Verilog, it
      # would merge with the port and give it two drivers.
      if {[$net getName] eq [$sink getName]} {
        $net rename "${name}_in"
      }
      $sink connect $out
    }
  }
  return $out
}

# The buffers stand in the spine itself, clear of the bands' logic, in
# columns 25 um in from the quadrants' edges and on every other site row, so
# that the router reaches each buffer's pins between its neighbours.
set slots [dict create north 0 south 0 channel 0]
proc slot_xy {point} {
  upvar slots slots spine_x0 spine_x0 spine_x1 spine_x1 north_y0 north_y0 south_y1 south_y1 channel_y channel_y
  set index [dict get $slots $point]
  dict incr slots $point
  set columns 32
  set inset [ord::microns_to_dbu 25.0]
  set pitch [expr {($spine_x1 - $spine_x0 - 2 * $inset) / double($columns - 1)}]
  set x [expr {$spine_x0 + $inset + $pitch * ($index % $columns)}]
  set row [ord::microns_to_dbu [expr {2 * 3.78 * ($index / $columns)}]]
  switch $point {
    north { set y [expr {$north_y0 - [ord::microns_to_dbu 20.0] - $row}] }
    south { set y [expr {$south_y1 + [ord::microns_to_dbu 20.0] + $row}] }
    channel { set y [expr {$channel_y - [ord::microns_to_dbu 40.0] - $row}] }
  }
  list $x $y
}

# clock nets are left to the tree scripts
proc is_clock {net} {
  if {[string match clk* [$net getName]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match -nocase *clk* [[$iterm getMTerm] getName]]} {
      return 1
    }
  }
  return 0
}

set nets [$block getNets]
foreach net $nets {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [is_clock $net]} continue
  set driver ""
  set sinks [dict create north {} south {} spine {} channel {}]
  foreach iterm [$net getITerms] {
    lassign [pin_xy $iterm] x y
    if {[$iterm isOutputSignal]} {
      set driver [region_of $x $y]
    } else {
      dict lappend sinks [region_of $x $y] $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [pin_xy $bterm] x y
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [region_of $x $y]
    } else {
      dict lappend sinks [region_of $x $y] $bterm
    }
  }
  if {$driver eq ""} continue

  # a port on the channel feeds a buffer in the spine first
  set from $net
  if {$driver eq "channel"} {
    set far [concat [dict get $sinks north] [dict get $sinks south] [dict get $sinks spine]]
    if {![llength $far]} continue
    set from [add_buffer $net $far {*}[slot_xy channel]]
    dict set sinks channel {}
    set driver spine
  }

  switch $driver {
    north {
      set south [dict get $sinks south]
      set below [concat [dict get $sinks spine] [dict get $sinks channel] $south]
      if {![llength $below]} continue
      set top [add_buffer $from $below {*}[slot_xy north]]
      if {[llength $south]} {
        add_buffer $top $south {*}[slot_xy south]
      }
    }
    south {
      set north [dict get $sinks north]
      set above [concat [dict get $sinks spine] [dict get $sinks channel] $north]
      if {![llength $above]} continue
      set bottom [add_buffer $from $above {*}[slot_xy south]]
      if {[llength $north]} {
        add_buffer $bottom $north {*}[slot_xy north]
      }
    }
    spine {
      if {[llength [dict get $sinks north]]} {
        add_buffer $from [dict get $sinks north] {*}[slot_xy north]
      }
      if {[llength [dict get $sinks south]]} {
        add_buffer $from [dict get $sinks south] {*}[slot_xy south]
      }
    }
  }
}
global_connect
utl::report "spine feedthrough buffers: $count ([dict get $slots north] north, [dict get $slots south] south, [dict get $slots channel] channel)"
