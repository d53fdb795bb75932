# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails and TopMetal1 straps in the top's own area, TopMetal2 straps over
# the whole die, and the TopMetal1/TopMetal2 ring that feeds them
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# quadrants: their TopMetal1 supply pins join the TopMetal2 straps above
define_pdn_grid -macro -name quadrants -cells rte_quadrant -grid_over_boundary
add_pdn_connect -grid quadrants -layers {TopMetal1 TopMetal2}

# output FIFO macros: Metal5 stripes across their Metal4 supply pins, joined
# to the TopMetal1 straps that pass over them
define_pdn_grid -macro -name fifo_rams -cells RM_IHPSG13_2P_512x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid fifo_rams -layer Metal5 -width 2.0 -pitch 15.0 -offset 4.0
add_pdn_connect -grid fifo_rams -layers {Metal4 Metal5}
add_pdn_connect -grid fifo_rams -layers {Metal5 TopMetal1}
