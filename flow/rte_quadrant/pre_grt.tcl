source $::env(FLOW_DIR)/set_rc.tcl

# input diodes
# the abstract that the top reads has no antenna values, so a net that the
# top routes to an input pin is unchecked there; a diode beside each input
# covers it
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set pin_box [$bterm getBBox]
  set diode [odb::dbInst_create $block $diode_master "input_diode_[string map {\[ _ \] {}} [$bterm getName]]"]
  $diode setLocation [$pin_box xMin] [$pin_box yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$bterm getNet]
  incr diodes
}
utl::report "$diodes input diodes"
global_connect
detailed_placement
check_placement -verbose
