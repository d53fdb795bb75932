# every supply pin on a supply net
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr loose
      if {$loose <= 10} {
        utl::report "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$loose > 0} {
  utl::error FLW 920 "$loose supply pins are on no net"
}

# each supply in one piece, reachable from its TopMetal1 pins
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    utl::error FLW 921 "$net is not in one piece"
  }
}
