# scan chains by location, stitched after global placement
# the core is cut into 8 bands of equal flop count, one chain each; a chain
# runs west through the upper half of its band and back east through the
# lower half, serpentine over 20 um strips, so both of its ends lie near the
# pins on the east edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8
set chain_limit 1000
set strip [expr {20 * $dbu}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
set chain_length [expr {($flop_count + $chains - 1) / $chains}]
if {$chain_length > $chain_limit} {
  utl::error FLW 960 "$flop_count scan flops need chains of $chain_length, over $chain_limit"
}

proc port_buffer {block master name port input output} {
  set core [$block getCoreArea]
  set pin [$port getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
}

proc serpentine {flops origin direction strip} {
  set keyed {}
  foreach flop $flops {
    set column [expr {($direction * ([lindex $flop 1] - $origin)) / $strip}]
    set y [lindex $flop 2]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set core [$block getCoreArea]
set chain_orders {}
set by_height [lsort -integer -index 2 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $by_height [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set half [expr {[llength $band] / 2}]
  set lower [lrange $band 0 [expr {$half - 1}]]
  set upper [lrange $band $half end]
  set order [concat [serpentine $upper [$core xMax] -1 $strip] [serpentine $lower [$core xMin] 1 $strip]]
  set order [lmap flop $order {lindex $flop 0}]

  # the reset synchronizer's stages stay off the chain's end, where scan_out
  # would read them as a second load
  set tail 0
  while {[string match u_reset_sync/* [[lindex $order end-$tail] getName]]} {
    incr tail
  }
  if {$tail > 0} {
    set order [concat [lrange $order 0 end-[expr {$tail + 1}]] [lrange $order end-[expr {$tail - 1}] end] \
      [list [lindex $order end-$tail]]]
  }

  # stitch
  # the ports were buffered before placement, when the chains had no
  # connection yet, so each scan port gets its buffer here
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  port_buffer $block $buffer_master "scan_in_buffer_$chain" $scan_in $port_net $previous
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }

  # scan_out leaves its tie cell for the last flop
  set port_net [$scan_out getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $scan_out connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  port_buffer $block $buffer_master "scan_out_buffer_$chain" $scan_out $previous $port_net

  lappend chain_orders [lmap inst $order {$inst getName}]
  utl::report [format "chain %d: %d flops, %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# chain order, scan_in first
set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach order $chain_orders {
  set position 0
  foreach name $order {
    puts $chain_file "$chain $position $name"
    incr position
  }
  incr chain
}
close $chain_file
