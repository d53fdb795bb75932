# cut_rows leaves whole the row segments between the output FIFO macros, and
# the top one of them runs into the south quadrants (run 17, where its supply
# rail touched a quadrant's Metal1 at LVS). Rows are cut here at the
# quadrants' outlines, grown by a halo.
proc clip_rows {block halo} {
  set outlines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rte_quadrant"} {
      lappend outlines [$inst getBBox]
    }
  }

  set clipped 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach outline $outlines {
      set x0 [expr {[$outline xMin] - $halo}]
      set x1 [expr {[$outline xMax] + $halo}]
      set y0 [expr {[$outline yMin] - $halo}]
      set y1 [expr {[$outline yMax] + $halo}]
      if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} {
        continue
      }

      # the parts west and east of the outline, on the row's own site grid
      set name [$row getName]
      set site [$row getSite]
      set orient [$row getOrient]
      set direction [$row getDirection]
      set pitch [$row getSpacing]
      set width [$site getWidth]
      lassign [$row getOrigin] x y
      set sites [$row getSiteCount]
      set west [expr {($x0 - $x) / $pitch}]
      set east [expr {($x1 - $x + $pitch - 1) / $pitch}]
      odb::dbRow_destroy $row
      if {$west > 0} {
        odb::dbRow_create $block ${name}_w $site $x $y $orient $direction [expr {min($west, $sites)}] $pitch
      }
      if {$east < $sites} {
        odb::dbRow_create $block ${name}_e $site [expr {$x + $east * $pitch}] $y $orient $direction \
          [expr {$sites - $east}] $pitch
      }
      incr clipped
      break
    }
  }
  return $clipped
}
