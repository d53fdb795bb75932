# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, pinned out on TopMetal1 for the top's TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs
# Metal5 stripes cross the Metal4 supply pins, which the core grid never
# reaches, and the 10 um pitch puts several of each net over the short pins
set block [ord::get_db_block]
set sram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
