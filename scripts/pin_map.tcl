# usage: [PIN_MAP_ODB=X.odb] [PIN_MAP_DOC=doc/integration.rst] [PIN_MAP_BLOCKS="outline,pin map"]
#   openroad -exit -no_splash -threads 1 scripts/pin_map.tcl
# Without PIN_MAP_DOC the tables go to standard output. With it each block
# replaces the lines between its two markers in that document.
set root [file normalize [file join [file dirname [info script]] ..]]
set odb_file $root/build/mazaruni_rte/results/ihp-sg13g2/mazaruni_rte/skew/6_final.odb
if {[info exists ::env(PIN_MAP_ODB)]} {
  set odb_file $::env(PIN_MAP_ODB)
}
set cell_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach file [list $odb_file $cell_lef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# interfaces in the order of the interface manual
set interfaces {
  clocks {clk_core clk_tdc clk_out}
  resets {rst_n rst_quad_n rst_tdc_n rst_out_n}
  lanes {tdc_valid tdc_data tdc_ready}
  stream {out_valid out_ready out_data}
  configuration {s_axi_*}
  {clock stop and divider phase} {quad_stop_req quad_running cfg_phase}
  test {test_mode scan_en scan_in scan_out}
}

# gate area of every standard cell input, from the kit's LEF
set gate_area {}
set lef [open $cell_lef]
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
  if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
    dict set gate_area $macro/$pin $area
  }
}
close $lef

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

proc microns {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

proc edge_of {box} {
  global die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

proc list_table {header rows} {
  set lines [list ".. list-table::" "   :header-rows: 1" ""]
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach cell $row {
      lappend lines [string trimright "   [expr {$first ? "*" : " "}] - $cell"]
      set first 0
    }
  }
  lappend lines ""
  return $lines
}

# outline: die, core and the hard instances
set core [$block getCoreArea]
set outline_rows [list [list die "" 0.00 0.00 [microns [$die xMax]] [microns [$die yMax]]] \
  [list core "" [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]]
set instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend instances [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
if {![llength $instances]} {
  fail "no hard instance in [$block getName]"
}
foreach instance [lsort -index 0 $instances] {
  lassign $instance name master orient x0 y0 x1 y1
  lappend outline_rows [list "``[string map {\\ {}} $name]`` (``$master``)" $orient $x0 $y0 $x1 $y1]
}
set outline_lines [list_table {item orientation "x0 (um)" "y0 (um)" "x1 (um)" "y1 (um)"} $outline_rows]

# signal pins by interface and bus, the lane buses split by lane
set lane_slices {tdc_valid 1 tdc_data 27 tdc_ready 1}
set pins {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $bterm
    continue
  }
  set base [regsub {\[[0-9]+\]$} $name ""]
  set bit [expr {[regexp {\[([0-9]+)\]$} $name -> index] ? $index : ""}]
  set found ""
  dict for {interface patterns} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        set found $interface
      }
    }
  }
  if {$found eq ""} {
    fail "port $name belongs to no interface"
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    fail "port $name has [llength $boxes] pin shapes"
  }
  set box [lindex $boxes 0]
  set side [edge_of $box]
  if {$side eq "inside"} {
    fail "port $name is not on the die edge"
  }
  if {$side in {north south}} {
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    set position [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set lane ""
  if {[dict exists $lane_slices $base]} {
    set lane [expr {$bit / [dict get $lane_slices $base]}]
  }
  set key [list $found $base $lane $side [[$box getTechLayer] getName] [string tolower [$bterm getIoType]]]
  dict lappend pins $key [list $bit $position $bterm]
}

# antenna view of every input: diodes on the port's net, gate area and
# distance to the farthest gate
proc input_antenna {bterm} {
  global gate_area
  set net [$bterm getNet]
  set diodes 0
  set area 0.0
  set distance 0
  set cells {}
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      incr diodes
      continue
    }
    if {![$iterm isInputSignal]} continue
    set key [$master getName]/[[$iterm getMTerm] getName]
    if {![dict exists $gate_area $key]} {
      fail "no gate area for $key on [$bterm getName]"
    }
    set area [expr {$area + [dict get $gate_area $key]}]
    dict set cells [$master getName] 1
    lassign [$iterm getAvgXY] placed gate_x gate_y
    if {!$placed} {
      fail "no location for $key on [$bterm getName]"
    }
    set distance [expr {max($distance, abs($gate_x - $x) + abs($gate_y - $y))}]
  }
  return [list $diodes $area $distance [dict keys $cells]]
}

set lines {}
set antenna_rows {}
dict for {interface patterns} $interfaces {
  set rows {}
  set inputs 0
  set with_diode 0
  set largest_area 0.0
  set longest 0
  set cells {}
  dict for {key members} $pins {
    lassign $key group base lane side layer direction
    if {$group ne $interface} continue
    set bits [lmap member $members {lindex $member 0}]
    if {[lindex $bits 0] ne ""} {
      set bits [lsort -integer $bits]
    }
    set positions [lsort -integer [lmap member $members {lindex $member 1}]]
    set width [llength $members]
    set port $base
    if {$width == 1 && [lindex $bits 0] ne ""} {
      set port "$base\[[lindex $bits 0]\]"
    } elseif {[lindex $bits 0] ne ""} {
      set port "$base\[[lindex $bits end]:[lindex $bits 0]\]"
      if {[lindex $bits end] - [lindex $bits 0] + 1 != $width} {
        set port "$base (bits [join $bits {, }])"
      }
    }
    set span [microns [lindex $positions 0]]
    if {$width > 1} {
      set span "[microns [lindex $positions 0]] to [microns [lindex $positions end]]"
    }
    lappend rows [list [lindex $positions 0] [list "``$port``" $direction $width $side $layer $span]]
    if {$direction eq "input"} {
      foreach member $members {
        lassign [input_antenna [lindex $member 2]] diodes area distance names
        incr inputs
        if {$diodes} {
          incr with_diode
        }
        set largest_area [expr {max($largest_area, $area)}]
        set longest [expr {max($longest, $distance)}]
        foreach name $names {
          dict set cells $name 1
        }
      }
    }
  }
  if {![llength $rows]} {
    fail "no port of interface $interface"
  }
  set rows [lmap row [lsort -integer -index 0 $rows] {lindex $row 1}]
  set title "[string toupper [string index $interface 0]][string range $interface 1 end]"
  lappend lines "$title:" ""
  lappend lines {*}[list_table {port direction width side layer "pin centres along the edge (um)"} $rows]
  if {$inputs} {
    lappend antenna_rows [list $interface $inputs $with_diode [join [lsort [dict keys $cells]] ", "] \
      [format %.4f $largest_area] [microns $longest]]
  }
}

# supply pins by layer
set supply_rows {}
foreach bterm $supplies {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr shapes [[$box getTechLayer] getName]
    }
  }
  dict for {layer count} $shapes {
    lappend supply_rows [list "``[$bterm getName]``" $layer $count]
  }
}
if {![llength $supply_rows]} {
  fail "no supply pin"
}
lappend lines "Supplies:" ""
lappend lines {*}[list_table {net layer "pin shapes"} [lsort -index 1 [lsort -index 0 $supply_rows]]]

set antenna_lines [list_table {interface inputs "with a diode on the port net" "gates at the port net"\
  "largest gate area on one input (um2)" "farthest gate, x plus y (um)"} $antenna_rows]
set source "Generated by ``scripts/pin_map.tcl`` from ``[file tail [file dirname $odb_file]]/[file tail $odb_file]``\
of ``[$block getName]``."
set blocks [dict create outline [concat [list $source ""] $outline_lines] "pin map" [concat [list $source ""] $lines] \
  antenna [concat [list "$source Gate areas are the kit's ``ANTENNAGATEAREA``." ""] $antenna_lines]]

if {![info exists ::env(PIN_MAP_DOC)]} {
  dict for {name block_lines} $blocks {
    foreach line $block_lines {
      puts $line
    }
  }
  exit 0
}

# PIN_MAP_BLOCKS limits the blocks written, by name, with commas between them
if {[info exists ::env(PIN_MAP_BLOCKS)]} {
  set chosen [split $::env(PIN_MAP_BLOCKS) ,]
  foreach name $chosen {
    if {![dict exists $blocks $name]} {
      fail "no block named $name, expected one of [join [dict keys $blocks] {, }]"
    }
  }
  set blocks [dict filter $blocks script {name block_lines} {expr {$name in $chosen}}]
}

set handle [open $::env(PIN_MAP_DOC)]
set document [split [read -nonewline $handle] "\n"]
close $handle
dict for {name block_lines} $blocks {
  set first [lsearch -exact $document ".. begin $name, generated by scripts/pin_map.tcl"]
  set last [lsearch -exact $document ".. end $name"]
  if {$first < 0 || $last < $first} {
    fail "$::env(PIN_MAP_DOC) has no markers for the $name"
  }
  set document [lreplace $document [expr {$first + 1}] [expr {$last - 1}] "" {*}$block_lines]
}
set handle [open $::env(PIN_MAP_DOC) w]
puts $handle [join $document "\n"]
close $handle
puts "[join [dict keys $blocks] {, }] written into $::env(PIN_MAP_DOC)"
