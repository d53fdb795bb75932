# rows and Metal1 rails clear of the quadrants
# Databases whose floorplan predates clip_rows in tapcell.tcl have a row, and
# its followpin rail, inside the south quadrants. No cell stands there, so
# the row and the part of the rail over a quadrant are removed.
source $::env(FLOW_DIR)/clip_rows.tcl
set block [ord::get_db_block]
utl::report "[clip_rows $block 0] rows clipped at the quadrants' outlines"

set metal1 [[[ord::get_db] getTech] findLayer Metal1]
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rte_quadrant"} {
    lappend outlines [$inst getBBox]
  }
}
set trimmed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $metal1 || [$box getWireShapeType] ne "FOLLOWPIN"} continue
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      set centre [expr {($y0 + $y1) / 2}]
      foreach outline $outlines {
        if {$centre <= [$outline yMin] || $centre >= [$outline yMax] || $x1 <= [$outline xMin] || $x0 >= [$outline xMax]} {
          continue
        }
        odb::dbSBox_destroy $box
        if {$x0 < [$outline xMin]} {
          odb::dbSBox_create $swire $metal1 $x0 $y0 [$outline xMin] $y1 FOLLOWPIN
        }
        if {$x1 > [$outline xMax]} {
          odb::dbSBox_create $swire $metal1 [$outline xMax] $y0 $x1 $y1 FOLLOWPIN
        }
        incr trimmed
        break
      }
    }
  }
}
utl::report "$trimmed Metal1 rails trimmed at the quadrants' outlines"
