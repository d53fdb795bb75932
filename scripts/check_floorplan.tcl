# usage: openroad -exit -no_init scripts/check_floorplan.tcl (env QUAD_DB, QUAD_CONFIG)
set failures 0

proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "pass $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# flow settings
set config [read [open $::env(QUAD_CONFIG)]]
proc setting {text name} {
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*)$" $text -> value]} {
    return ""
  }
  return [string trim $value]
}
check routing_layers \
  [expr {[setting $config MIN_ROUTING_LAYER] eq "Metal2" && [setting $config MAX_ROUTING_LAYER] eq "Metal5"}] \
  "signals on [setting $config MIN_ROUTING_LAYER] to [setting $config MAX_ROUTING_LAYER]"

read_db $::env(QUAD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# utilization: standard cells and macros over the core
set cell_area 0.0
set macros {}
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regexp {^sg13g2_s?df} $name]} {
    incr flops
    if {[string match sg13g2_sdf* $name]} {
      incr scan_flops
    }
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
check utilization [expr {$utilization >= 49.0 && $utilization <= 60.0}] \
  [format "%.1f%% of %.0f um2 (53%% planned, 49 to 60 allowed after placement)" $utilization $core_area]

# macros against the west edge, bank 0 to the north, counters back to back
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
check macro_count [expr {[llength $macros] == 4}] "[llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  regexp {bank\D*(\d+)} $name -> bank
  set north [expr {[$box yMin] > $middle}]
  set counter [string match *2P* $master]
  set wanted [expr {$counter == ($bank == 0) ? "MX" : "R0"}]
  check "orientation $name" [expr {[$inst getOrient] eq $wanted}] "[$inst getOrient], wanted $wanted"
  check "west edge $name" [expr {[$box xMin] == [$core xMin]}] \
    [format "left edge at %.2f, core at %.2f" [microns [$box xMin]] [microns [$core xMin]]]
  check "bank side $name" [expr {$north == ($bank == 0)}] "bank $bank, [expr {$north ? "north" : "south"}] half"
  if {$counter} {
    set counter_box($bank) $box
  }
}

# the two counter macros straddle the middle, at most two rows apart
if {[info exists counter_box(0)] && [info exists counter_box(1)]} {
  set gap [microns [expr {[$counter_box(0) yMin] - [$counter_box(1) yMax]}]]
  set straddle [expr {[$counter_box(0) yMin] >= $middle && [$counter_box(1) yMax] <= $middle}]
  check back_to_back [expr {$straddle && $gap >= 0 && $gap <= 8.0}] [format "counter macros %.2f um apart" $gap]
}

# keep-outs: no standard cell inside a macro's blockage
set blocked 0
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      incr blocked
    }
  }
}
check keep_outs [expr {[llength [$block getBlockages]] >= 4 && $blocked == 0}] \
  "[llength [$block getBlockages]] blockages, $blocked cells inside them"

# pins: all on the inner (east) edge, grouped by interface
set height [microns [$die dy]]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set box [[lindex [$term getBPins] 0] getBBox]
  set y [expr {[microns [expr {([$box yMin] + [$box yMax]) / 2}]] / $height}]
  set east [expr {[$box xMax] == [$die xMax]}]
  if {[regexp {^(ev_|cfg_|ctl_|rst_n|test_mode|scan_en)} $name]} {
    set wanted [expr {$y >= 0.55}]
  } elseif {[string match res_* $name]} {
    set wanted [expr {$y <= 0.45}]
  } elseif {$name eq "clk_core"} {
    set wanted [expr {abs($y - 0.5) <= 0.05}]
  } else {
    set wanted 1
  }
  if {!$east || !$wanted} {
    check "pin $name" 0 [format "east %d, at %.2f of the height" $east $y]
  }
}
check pin_sides 1 "[llength [$block getBTerms]] pins checked"

# scan: every flop a scan flop; chains are stitched after placement
check scan_flops [expr {$flops > 0 && $scan_flops == $flops}] "$scan_flops of $flops flops are scan flops"
set chained 0
foreach term [$block getBTerms] {
  if {[string match scan_out* [$term getName]] && [$term getNet] ne "NULL"} {
    foreach iterm [[$term getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        incr chained
      }
    }
  }
}
if {$chained == 0} {
  puts "open chains: not stitched in this database; stitching follows placement"
} else {
  check chains [expr {$chained == 8}] "$chained of 8 scan outputs driven by a chain"
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
