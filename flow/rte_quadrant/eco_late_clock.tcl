# Later clock for chosen registers (useful skew), sourced by eco.tcl.
#
# ECO_LATE_CLOCK lists register name patterns; ECO_LATE_CLOCK_CELLS lists
# the buffers that go in series between each of their clock nets and their
# clock pins. The registers on one clock net share one chain, placed at the
# centre of their clock pins. Sign-off times the result from the routed
# clock, so the delay that the chain adds is read from its extraction, not
# from a set_clock_latency.
proc eco_late_clock {patterns cells} {
  set block [ord::get_db_block]
  set by_net [dict create]
  set count 0
  foreach pattern $patterns {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} {
      utl::error FLW 969 "ECO_LATE_CLOCK pattern $pattern matches no cell"
    }
    foreach cell $found {
      set iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 970 "[get_full_name $cell] has no connected CLK pin"
      }
      dict lappend by_net [[$iterm getNet] getName] $iterm
      incr count
    }
  }
  set chains 0
  dict for {name iterms} $by_net {
    set sx 0
    set sy 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set location [list [ord::dbu_to_microns [expr {$sx / [llength $iterms]}]] [ord::dbu_to_microns [expr {$sy / [llength $iterms]}]]]
    set stage 0
    foreach master $cells {
      set pins [lmap iterm $iterms { sta::find_pin [$iterm getName] }]
      set net [[lindex $pins 0] net]
      insert_buffer -buffer_cell $master -net $net -load_pins $pins -location $location \
        -buffer_name eco_late_clock_${chains}_$stage -net_name eco_late_clock_${chains}_${stage}_net
      incr stage
    }
    incr chains
  }
  utl::report "$count registers on $chains clock nets given a later clock through [llength $cells] buffers"
}
