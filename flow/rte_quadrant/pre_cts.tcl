source $::env(FLOW_DIR)/set_rc.tcl

# SRAM clock pins off the tree
# the tree builder gives macros a shallow tree of their own, which clocked
# them 2 ns before the registers, so they are taken off here and hung on the
# register tree's leaves once it is built
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^([AB]_)?CLK$} [[$iterm getMTerm] getName]]} {
      utl::report "[$inst getName]/[[$iterm getMTerm] getName] taken off [[$iterm getNet] getName]"
      $iterm disconnect
    }
  }
}
