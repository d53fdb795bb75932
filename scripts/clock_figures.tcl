set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "CLOCK FAIL $message"
  exit 1
}

# sta's own redirect, so that warnings can be counted
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    fail "stopped: $result"
  }
  return $text
}

# corners as signoff extracts them
set corners {
  slow {extraction slow_1p08V_125C cells sg13g2_stdcell_slow_1p08V_125C sram slow_1p08V_125C}
  fast {extraction fast_1p32V_m40C cells sg13g2_stdcell_fast_1p32V_m40C sram fast_1p32V_m55C}
}
set corner [setting CLOCK_CORNER slow]
if {![dict exists $corners $corner]} {
  fail "unknown corner $corner, expected one of [dict keys $corners]"
}
set extraction [dict get $corners $corner extraction]

# inputs
set top_netlist [setting CLOCK_TOP_NETLIST build/signoff/mazaruni_rte/layout/final.v]
set top_spef [setting CLOCK_TOP_SPEF build/signoff/mazaruni_rte/parasitics/$extraction.spef]
set quad_netlist [setting CLOCK_QUAD_NETLIST build/signoff/rte_quadrant/layout/final.v]
set quad_spef [setting CLOCK_QUAD_SPEF build/signoff/rte_quadrant/parasitics/$extraction.spef]
set sdc_file [setting CLOCK_SDC constraints/mazaruni_rte.func.sdc]
set quadrants {u_quad_nw u_quad_ne u_quad_sw u_quad_se}

foreach name {FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[dict get $corners $corner cells].lib]
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_[dict get $corners $corner sram].lib
}
foreach file [concat $libraries [list $top_netlist $top_spef $quad_netlist $quad_spef $sdc_file]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
puts "CLOCK corner $corner"
puts "CLOCK top $top_netlist, $top_spef"
puts "CLOCK quadrant $quad_netlist, $quad_spef"
puts "CLOCK constraints $sdc_file"

# limits of the specification, and the budgets of the plan
set core_latest_limit 5.1
set core_skew_limit 0.8
set quadrant_skew_limit 0.6
set quadrant_pin_limit 2.2
set quadrant_insertion_limit 2.5
set edge_latest_limit 2.7
set edge_skew_limit 0.5

# on-chip variation comes from the SDC
set handle [open $sdc_file]
set sdc_text [read $handle]
close $handle
set derates {}
foreach {line arguments} [regexp -all -inline -line {^\s*set_timing_derate\s+(.*)$} $sdc_text] {
  set index [lsearch $arguments -late]
  if {$index >= 0} {
    foreach kind {-cell_delay -net_delay} {
      if {$kind in $arguments} {
        dict set derates $kind [lindex $arguments $index+1]
      }
    }
  }
}
if {[dict size $derates] != 2} {
  fail "$sdc_file sets no late derate on both cell and net delays"
}
puts "CLOCK late derate [join [dict values $derates] /] (cells/nets) from the SDC"

# design
foreach library $libraries {
  read_liberty $library
}
read_verilog $quad_netlist
read_verilog $top_netlist
link_design -no_black_boxes mazaruni_rte
foreach instance $quadrants {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne "rte_quadrant" || ![get_property $cell is_hierarchical]} {
    fail "$instance is not linked as the rte_quadrant netlist"
  }
}

# parasitics
# a name that the reader cannot find means a netlist and SPEF that do not
# belong together
set text [captured {read_spef $top_spef}]
foreach instance $quadrants {
  append text [captured {read_spef -path $instance $quad_spef}]
}
set warnings [regexp -all -line {^Warning} $text]
if {$warnings} {
  fail "$warnings warnings while reading the SPEF"
}

# constraints
set ::clock_tree_built 1
captured {read_sdc $sdc_file}
foreach clock {clk_core clk_cfg clk_tdc clk_out} {
  if {[sta::find_clock $clock] in {"" NULL}} {
    fail "$sdc_file defines no clock $clock"
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# every driver in a clock tree must carry its extracted net
# dummy loads of the tree builder drive nothing and have no net to extract
set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp -line {^Found (\d+) partially unannotated drivers\.$} $annotation -> partial]} {
  fail "unparsed report_parasitic_annotation output"
}
if {$partial} {
  fail "$partial drivers have part of their net without parasitics"
}
set section ""
set bare 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section whole
    continue
  }
  if {[regexp {^Found \d+ partially} $line]} {
    set section partial
    continue
  }
  if {$section ne "whole" || ![regexp {^ (\S.*)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin in {"" NULL} || ![llength [get_property $pin clocks]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "clock driver without parasitics: $name"
    incr bare
  }
}
if {$bare} {
  fail "$bare clock tree drivers have no parasitics"
}

# sinks
# clk_cfg is divided from clk_core by a gate on its tree, so its registers
# count as clk_core sinks for skew
set sinks [all_registers -clock_pins]
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[regexp {^([AB]_)?CLK$} [get_property $pin lib_pin_name]]} {
      lappend sinks $pin
    }
  }
}
set rows {}
set seen [dict create]
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    fail "$name is reached by [llength $clocks] clocks"
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "no clock arrival at $name"
  }
  set level top
  regexp {^(u_quad_(nw|ne|sw|se))/} $name -> level
  lappend rows [list $name $late $early $clocks $level $pin]
}

proc select {rows args} {
  set chosen {}
  foreach row $rows {
    set keep 1
    foreach {index values} $args {
      if {[lindex $row $index] ni $values} {
        set keep 0
      }
    }
    if {$keep} {
      lappend chosen $row
    }
  }
  if {![llength $chosen]} {
    fail "no sink with $args"
  }
  return [lsort -real -index 1 $chosen]
}

set failures 0
proc check {what value limit} {
  upvar failures failures
  set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "  %-46s %6.3f ns  limit %4.2f  %s" $what $value $limit $verdict]
}

proc span {label rows} {
  lassign [lindex $rows 0] first_name first
  lassign [lindex $rows end] last_name last
  puts [format "  %-20s %5d sinks  %.3f to %.3f ns  (%s, %s)" $label [llength $rows] $first $last $first_name $last_name]
}

# clk_core by quadrant
puts "clk_core, corner $corner, late arrivals from the clk_core pin"
foreach instance $quadrants {
  set rows_in [select $rows 4 $instance 3 {clk_core clk_cfg}]
  set entry ""
  foreach pin [get_pins -quiet -of_objects [get_nets $instance/clk_core] -filter "direction == input"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && ($entry eq "" || $arrival > $entry)} {
      set entry $arrival
    }
  }
  if {$entry eq ""} {
    fail "no clock arrival inside $instance/clk_core"
  }
  span $instance $rows_in
  set latest [lindex $rows_in end 1]
  check "$instance clock input (first cells)" $entry $quadrant_pin_limit
  check "$instance latest sink after its clock input" [expr {$latest - $entry}] $quadrant_insertion_limit
  check "$instance skew" [expr {$latest - [lindex $rows_in 0 1]}] $quadrant_skew_limit
}

# clk_core at the top
set top_core [select $rows 4 top 3 clk_core]
set top_cfg [select $rows 4 top 3 clk_cfg]
span "top clk_core" $top_core
span "top clk_cfg" $top_cfg
set late_clocked {}
foreach row $top_core {
  set net [get_nets -of_objects [lindex $row 5]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1 && [string match eco_late_clock* [get_full_name [get_cells -of_objects $driver]]]} {
    lappend late_clocked $row
  }
}
if {[llength $late_clocked]} {
  span "ECO late clock" $late_clocked
} else {
  puts "  no register behind an ECO late clock buffer"
}

# clk_core block-wide
set partition [select $rows 4 $quadrants 3 {clk_core clk_cfg}]
set core_only [select $rows 3 clk_core]
set everything [select $rows 3 {clk_core clk_cfg}]
set early_sorted [lsort -real -index 2 $everything]
puts [format "  latest   %.3f ns  %s" [lindex $everything end 1] [lindex $everything end 0]]
puts [format "  earliest %.3f ns  %s" [lindex $everything 0 1] [lindex $everything 0 0]]
puts [format "  earliest early arrival %.3f ns  %s" [lindex $early_sorted 0 2] [lindex $early_sorted 0 0]]
puts [format "  skew of clk_core sinks alone %.3f ns" [expr {[lindex $core_only end 1] - [lindex $core_only 0 1]}]]
check "latest at partition flops and macros" [lindex $partition end 1] $core_latest_limit
check "block-wide latest" [lindex $everything end 1] $core_latest_limit
check "block-wide skew" [expr {[lindex $everything end 1] - [lindex $everything 0 1]}] $core_skew_limit

# clk_tdc and clk_out
set summary [format "CLOCK %s partition_latest %.3f block_skew %.3f core_only_skew %.3f" $corner [lindex $partition end 1] \
  [expr {[lindex $everything end 1] - [lindex $everything 0 1]}] [expr {[lindex $core_only end 1] - [lindex $core_only 0 1]}]]
foreach clock {clk_tdc clk_out} {
  set rows_of [select $rows 3 $clock]
  set latest [lindex $rows_of end 1]
  set skew [expr {$latest - [lindex $rows_of 0 1]}]
  puts "$clock, corner $corner"
  span $clock $rows_of
  check "$clock latest" $latest $edge_latest_limit
  check "$clock skew" $skew $edge_skew_limit
  append summary [format " %s %.3f/%.3f" $clock $latest $skew]
}

puts $summary
if {$failures} {
  fail "$failures limits broken"
}
puts "CLOCK PASS"
