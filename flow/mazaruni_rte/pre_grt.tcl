# The layer adjustments of fastroute.tcl are stored in the database at the
# floorplan; they are set again here, so that global routing always uses the
# committed ones.
source $::env(FASTROUTE_TCL)

# Diodes at the quadrants' inputs. The quadrant's abstract has no antenna
# values, so the flow's antenna check sees no gate on a net that ends at a
# quadrant input. Inside the quadrant the input diode lies on the port's net
# only until timing repair buffers the input: on run 20's ECO database a
# stricter copy of the kit's antenna deck, which counts explicit diodes only,
# found hold buffers behind ev_data[33], ev_data[41], cfg_even[8],
# cfg_even[11] and cfg_odd[15] whose nets carry no diode, at ratios of 443 to
# 708 from the top's wires. Each quadrant input therefore gets an
# sg13g2_antennanp on the top's side, placed at the pin just outside the
# outline and legalized with the rest.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set step [[$block getTech] getDbUnitsPerMicron]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rte_quadrant"} continue
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    # just outside the nearest edge of the outline
    set gap [expr {2 * $step}]
    set edges [list \
      [expr {$x - [$outline xMin]}] [list [expr {[$outline xMin] - $gap - [$diode_master getWidth]}] $y] \
      [expr {[$outline xMax] - $x}] [list [expr {[$outline xMax] + $gap}] $y] \
      [expr {$y - [$outline yMin]}] [list $x [expr {[$outline yMin] - $gap - [$diode_master getHeight]}]] \
      [expr {[$outline yMax] - $y}] [list $x [expr {[$outline yMax] + $gap}]]]
    set best ""
    foreach {distance location} $edges {
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $location]
      }
    }
    lassign [lindex $best 1] dx dy
    set name "quad_input_diode_[string map {\[ _ \] {} . _} [$inst getName]_[[$iterm getMTerm] getName]]"
    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setLocation $dx $dy
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
utl::report "$diodes diodes at the quadrants' inputs"
global_connect
detailed_placement {*}[expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : ""}]
check_placement -verbose
