# pins on the inner (east) edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set track [expr {double([[[$block getTech] findLayer $::env(IO_PLACER_H)] getPitchY]) / $dbu}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

proc edge_span {height low high} {
  return [format "right:%.2f-%.2f" [expr {$low * $height}] [expr {$high * $height}]]
}

# hits, configuration and control
set_io_pin_constraint -region [edge_span $height 0.60 0.98] \
  -pin_names [port_names {ev_* cfg_* ctl_* rst_n test_mode scan_en}]

# scan
set_io_pin_constraint -region [edge_span $height 0.52 0.58] -pin_names [port_names {scan_in* scan_out*}]

# results
set_io_pin_constraint -region [edge_span $height 0.02 0.30] -pin_names [port_names {res_*}]

# clock at the middle of the edge
set clock_y [expr {round($height / 2.0 / $track) * $track}]
place_pin -pin_name clk_core -layer $::env(IO_PLACER_H) -location [list $die_right $clock_y] \
  -force_to_die_boundary

# stop gate beside the clock pin
# the gate is the one cell on clk_core, and it is fixed on the row at the
# pin's height so that the whole tree starts there
set gate ""
foreach iterm [[$block findNet clk_core] getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    set gate [$iterm getInst]
  }
}
if {$gate eq ""} {
  utl::error FLW 930 "no stop gate on clk_core"
}
set gate_x 0
set site_width [[[$gate getMaster] getSite] getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $clock_y * $dbu && $clock_y * $dbu < [$box yMax] && [$box xMax] > $gate_x} {
    set gate_x [expr {[$box xMax] - [[$gate getMaster] getWidth] - 4 * $site_width}]
    set gate_y [$box yMin]
    set gate_orient [$row getOrient]
  }
}
$gate setOrient $gate_orient
$gate setLocation $gate_x $gate_y
$gate setPlacementStatus FIRM
utl::report "stop gate [$gate getName] at ([expr {double($gate_x) / $dbu}], [expr {double($gate_y) / $dbu}])"
