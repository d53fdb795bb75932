# SRAM clock pins onto the nearest leaf of the register tree
# a leaf takes at most 8 loads, so a pin goes to a leaf with room or takes the
# place of one of the tree's dummy loads
set block [ord::get_db_block]
set fanout_limit 8

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  utl::error FLW 950 "no leaf buffers of the clock tree"
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^([AB]_)?CLK$} [[$iterm getMTerm] getName]] || [$iterm getNet] ne "NULL"} {
      continue
    }
    lassign [center [$iterm getBBox]] pin_x pin_y
    set best ""
    foreach leaf $leaves {
      set net [[$leaf findITerm X] getNet]
      set loads [expr {[llength [$net getITerms]] - 1}]
      set dummy ""
      foreach load [$net getITerms] {
        if {[string match clkload* [[$load getInst] getName]]} {
          set dummy [$load getInst]
        }
      }
      if {$loads >= $fanout_limit && $dummy eq ""} {
        continue
      }
      lassign [center [$leaf getBBox]] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net [expr {$loads >= $fanout_limit ? $dummy : ""}]]
      }
    }
    if {$best eq ""} {
      utl::error FLW 951 "no leaf with room for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lassign $best distance net dummy
    if {$dummy ne ""} {
      utl::report "dummy load [$dummy getName] removed from [$net getName]"
      odb::dbInst_destroy $dummy
    }
    $iterm connect $net
    utl::report [format "%s/%s on %s, %.1f um from its buffer" [$inst getName] [[$iterm getMTerm] getName] \
      [$net getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
  }
}
