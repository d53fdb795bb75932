# Explicit antenna diodes on a routed database. The kit's deck and the
# router's check both count a driver's drain as protection, also where only a
# metal above the long wire joins it, so they pass nets that charge a gate
# through Metal2 and Metal3 before the driver is reached on Metal4. A diode
# beside the gate protects such a net at every layer.
global block step diode_master listing touched
proc lookup {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return 0.0
}

# gate area and in-macro metal of each pin, from the cells' and macros' LEFs
set gate_area [dict create]
set partial_metal [dict create]
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  set handle [open $lef]
  set macro ""
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line all macro]} continue
    if {[regexp {^\s+PIN (\S+)} $line all pin]} continue
    if {[regexp {ANTENNAGATEAREA ([0-9.]+)} $line all area]} {
      dict set gate_area $macro/$pin [expr {[lookup $gate_area $macro/$pin] + $area}]
    }
    if {[regexp {ANTENNAPARTIALMETALAREA ([0-9.]+)} $line all area]} {
      dict set partial_metal $macro/$pin [expr {[lookup $partial_metal $macro/$pin] + $area}]
    }
  }
  close $handle
}

# routed metal of a net, all layers, in um2
proc net_metal {net} {
  set total 0.0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $total
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        set total [expr {$total + double([$shape getDX]) * [$shape getDY] / 1e6}]
      }
    }
  }
  return $total
}

# libraries and the routed database
set base $::env(ECO_BASE)
read_db $base/6_final.odb
set block [ord::get_db_block]
set step [[$block getTech] getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
remove_fillers

# antenna values of hardened blocks
# The routed top holds the partition's abstract as it was read at the
# floorplan, without antenna values. They are copied from the abstract that
# the partition's own layout gives, so that the router's check and sign-off
# see the gates and metal behind each pin.
if {[info exists ::env(ECO_ABSTRACT_LEFS)]} {
  set tech [[ord::get_db] getTech]
  foreach lef $::env(ECO_ABSTRACT_LEFS) {
    set handle [open $lef]
    set master NULL
    set mterm NULL
    set annotated 0
    while {[gets $handle line] >= 0} {
      if {[regexp {^MACRO (\S+)} $line all name]} {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
          utl::error FLW 980 "$lef describes $name, which the database does not hold"
        }
        continue
      }
      if {[regexp {^\s+PIN (\S+)} $line all name]} {
        set mterm [$master findMTerm $name]
        if {$mterm ne "NULL" && [$mterm hasDefaultAntennaModel]} {
          utl::error FLW 981 "[$master getName]/$name has antenna values already"
        }
        continue
      }
      if {$mterm eq "NULL" || ![regexp {^\s+(ANTENNA\w+) ([0-9.]+) LAYER (\S+) ;} $line all keyword area layer_name]} continue
      set layer [$tech findLayer $layer_name]
      switch $keyword {
        ANTENNAPARTIALMETALAREA { $mterm addPartialMetalAreaEntry $area $layer }
        ANTENNAPARTIALCUTAREA { $mterm addPartialCutAreaEntry $area $layer }
        ANTENNADIFFAREA { $mterm addDiffAreaEntry $area $layer }
        ANTENNAGATEAREA {
          set model [$mterm getDefaultAntennaModel]
          if {$model eq "NULL"} {
            set model [$mterm createDefaultAntennaModel]
          }
          $model addGateAreaEntry $area $layer
          incr annotated
        }
        default { utl::error FLW 982 "unread antenna line in $lef: $line" }
      }
    }
    close $handle
    utl::report "$annotated pins of $lef given their gate area"
  }
}

set eco_grt incremental
if {[info exists ::env(ECO_GRT)]} {
  set eco_grt $::env(ECO_GRT)
}
if {$eco_grt ni {incremental plain}} {
  utl::error FLW 975 "ECO_GRT is incremental or plain, not $eco_grt"
}
if {$eco_grt eq "incremental"} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
set touched [dict create]
set listing [open $::env(REPORTS_DIR)/eco_antenna_diodes.txt w]
puts $listing "# kind pin net ratio_bound"

proc add_diode {name net x y kind pin ratio} {
  set diode [odb::dbInst_create $::block $::diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  dict set ::touched [$net getName] 1
  puts $::listing [format "%s %s %s %s" $kind $pin [$net getName] $ratio]
}

proc has_diode {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      return 1
    }
  }
  return 0
}

# just outside the nearest edge of a macro, at the pin
proc outside {outline x y} {
  set gap [expr {2 * $::step}]
  set width [$::diode_master getWidth]
  set height [$::diode_master getHeight]
  set best ""
  foreach {distance location} [list \
      [expr {$x - [$outline xMin]}] [list [expr {[$outline xMin] - $gap - $width}] $y] \
      [expr {[$outline xMax] - $x}] [list [expr {[$outline xMax] + $gap}] $y] \
      [expr {$y - [$outline yMin]}] [list $x [expr {[$outline yMin] - $gap - $height}]] \
      [expr {[$outline yMax] - $y}] [list $x [expr {[$outline yMax] + $gap}]]] {
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $location]
    }
  }
  return [lindex $best 1]
}

# input diodes on the ports' own nets
# Hold repair buffers some inputs after the flow's input diode is placed, and
# the diode then stays behind the buffer. It is moved back to the port's net,
# where it lies already beside the pin.
set moved 0
set added 0
if {[info exists ::env(ECO_PORT_DIODES)] && $::env(ECO_PORT_DIODES)} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [has_diode $net]} continue
    set name "input_diode_[string map {\[ _ \] {}} [$bterm getName]]"
    set diode [$block findInst $name]
    if {$diode ne "NULL"} {
      set iterm [$diode findITerm A]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      dict set touched [$old getName] 1
      dict set touched [$net getName] 1
      puts $listing "port_moved [$bterm getName] [$net getName] from [$old getName]"
      incr moved
    } else {
      set box [$bterm getBBox]
      add_diode $name $net [$box xMin] [$box yMin] port_added [$bterm getName] -
      incr added
    }
  }
}
utl::report "port diodes: $moved moved onto the port's net, $added added"

# macro inputs
# Each macro input whose net holds more metal than the limit allows over the
# pin's own gate area, the macro's partial metal included, gets a diode
# beside the pin. The bound counts every layer of the net, so it is never
# below the deck's cumulative ratio for that gate.
set limit $::env(ECO_ANTENNA_LIMIT)
set macro_diodes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [lsearch -exact $::env(ECO_DIODE_MACROS) [$master getName]] < 0} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
    set key [$master getName]/[[$iterm getMTerm] getName]
    set gate [lookup $gate_area $key]
    if {$gate == 0} continue
    set metal [net_metal $net]
    foreach other [$net getITerms] {
      set metal [expr {$metal + [lookup $partial_metal [[[$other getInst] getMaster] getName]/[[$other getMTerm] getName]]}]
    }
    set ratio [expr {$metal / $gate}]
    if {$ratio <= $limit} continue
    lassign [$iterm getAvgXY] found x y
    lassign [outside [$inst getBBox] $x $y] dx dy
    add_diode "macro_diode_$macro_diodes" $net $dx $dy macro [$iterm getName] [format %.1f $ratio]
    incr macro_diodes
  }
}
utl::report "$macro_diodes diodes beside macro inputs over a ratio bound of $limit"

# gates that a hardened block drives
# the block's abstract gives the top no diffusion for its drivers, so every
# gate that such a net reaches gets its own diode
set block_diodes 0
set driving_block ""
if {[info exists ::env(ECO_DRIVING_BLOCK)]} {
  set driving_block $::env(ECO_DRIVING_BLOCK)
}
if {$driving_block ne ""} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $driving_block} {
        set driven 1
      }
    }
    if {!$driven} continue
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [$master getName] eq "sg13g2_antennanp"} continue
      lassign [$iterm getAvgXY] found x y
      add_diode "block_load_diode_$block_diodes" $net $x $y block_load [$iterm getName] -
      incr block_diodes
    }
  }
}
utl::report "$block_diodes diodes beside gates driven by a hardened block"
close $listing

# legalization of the diodes alone
global_connect
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# routing of the changed nets
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "[dict size $touched] nets to route again"
if {$eco_grt eq "incremental"} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_antenna_congestion.rpt
} else {
  source $::env(FASTROUTE_TCL)
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_antenna_congestion.rpt
}
set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_antenna_route_drc.rpt]
detailed_route {*}$route_args

set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna_antennas.log]} {
  if {[info exists ::env(ECO_ANTENNA_LEFT)] && $::env(ECO_ANTENNA_LEFT)} {
    utl::warn FLW 979 "antenna violations remain after $round repairs, see eco_antenna_antennas.log"
  } else {
    utl::error FLW 976 "antenna violations remain after $round repairs"
  }
}
if {[detailed_route_num_drvs]} {
  utl::error FLW 977 "[detailed_route_num_drvs] routing violations remain"
}
if {![design_is_routed]} {
  utl::error FLW 978 "unrouted nets remain"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
