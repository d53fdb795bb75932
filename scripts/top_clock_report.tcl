set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# inputs
set corner [setting CLOCK_REPORT_CORNER slow]
set corners {
  slow {cells sg13g2_stdcell_slow_1p08V_125C sram slow_1p08V_125C}
  fast {cells sg13g2_stdcell_fast_1p32V_m40C sram fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
  fail "unknown corner $corner, expected one of [dict keys $corners]"
}
set odb [setting CLOCK_REPORT_ODB ""]
if {$odb eq ""} {
  fail "CLOCK_REPORT_ODB names no database"
}
set spef [setting CLOCK_REPORT_SPEF ""]
set sdc_file [setting CLOCK_REPORT_SDC $root/constraints/mazaruni_rte.func.sdc]
set view [setting CLOCK_REPORT_VIEW $root/build/rte_quadrant/views/rte_quadrant_$corner.lib]
set libraries [list $platform/lib/[dict get $corners $corner cells].lib \
  $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_[dict get $corners $corner sram].lib]
foreach file [concat $libraries [list $odb $sdc_file $view] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
puts "database $odb"
puts "parasitics [expr {$spef eq "" ? "estimated from placement" : $spef}]"
puts "constraints $sdc_file, corner $corner, quadrant view $view"

# limits of the specification, and the plan's budgets for the quadrant
set core_latest_limit 5.1
set core_skew_limit 0.8
set quadrant_pin_limit 2.2
set quadrant_latest_limit 2.5
set quadrant_skew_limit 0.6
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
set derate [join [lsort -unique [dict values $derates]] /]

# quadrant insertion from its view
# the view's clock tree paths are the latest and the earliest sink after the
# clock pin, both late arrivals with the quadrant's own derates
set handle [open $view]
set text [read $handle]
close $handle
if {![regexp {time_unit\s*:\s*"1ns"} $text]} {
  fail "$view does not give times in ns"
}
set insertion [dict create]
foreach {match side value} [regexp -all -inline {timing_type\s*:\s*(min|max)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text] {
  dict set insertion $side $value
}
if {[dict size $insertion] != 2} {
  fail "$view has no min and max clock tree path on clk_core"
}

foreach library [concat $libraries [list $view]] {
  read_liberty $library
}
read_db $odb
source $platform/setRC.tcl

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# parasitics
# a net that the reader cannot find means a SPEF of another database
if {$spef ne ""} {
  sta::redirect_string_begin
  set failed [catch {read_spef $spef} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    fail "read_spef stopped: $message"
  }
  set warnings [regexp -all -line {^\[?WARNING|^Warning} $text]
  if {$warnings} {
    fail "$warnings warnings while reading $spef"
  }
} else {
  estimate_parasitics -placement
}

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# sinks by clock
# clk_cfg registers count with clk_core, whose tree they share
set sinks [dict create clk_core {} clk_tdc {} clk_out {}]
set quadrant_pins {}
set divided {}
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    fail "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  if {$clocks eq "clk_cfg"} {
    lappend divided [late_arrival $pin]
  }
  set clock [expr {$clocks eq "clk_cfg" ? "clk_core" : $clocks}]
  if {![dict exists $sinks $clock]} {
    fail "[get_full_name $pin] is clocked by $clocks"
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "rte_quadrant"} {
    lappend quadrant_pins $pin
  } else {
    dict lappend sinks $clock [list [get_full_name $pin] [late_arrival $pin]]
  }
}
if {[llength $quadrant_pins] != 4} {
  fail "found [llength $quadrant_pins] quadrant clock pins, not 4"
}
foreach clock {clk_core clk_tdc clk_out} {
  if {![llength [dict get $sinks $clock]]} {
    fail "$clock reaches no register"
  }
}

set failures 0
proc check {what value limit} {
  upvar failures failures
  set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "  %-44s %6.3f ns  limit %4.2f  %s" $what $value $limit $verdict]
}

# clk_core
set top [lsort -real -index 1 [dict get $sinks clk_core]]
set top_latest [lindex $top end]
set top_earliest [lindex $top 0]
set latest $top_latest
set earliest $top_earliest
puts "clk_core, $corner corner, late arrivals with a late derate of $derate"
puts [format "  top registers and macros: %d sinks, %.3f to %.3f ns, spread %.3f ns" [llength $top] \
  [lindex $top_earliest 1] [lindex $top_latest 1] [expr {[lindex $top_latest 1] - [lindex $top_earliest 1]}]]
if {[llength $divided]} {
  set divided [lsort -real $divided]
  puts [format "  of which clk_cfg registers: %d sinks, %.3f to %.3f ns" [llength $divided] [lindex $divided 0] [lindex $divided end]]
}
puts [format "  quadrant insertion from the view: %.3f to %.3f ns" [dict get $insertion min] [dict get $insertion max]]
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $quadrant_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  set arrival [late_arrival $pin]
  set quadrant_latest [expr {$arrival + [dict get $insertion max]}]
  set quadrant_earliest [expr {$arrival + [dict get $insertion min]}]
  puts [format "  %s: pin %.3f ns, sinks %.3f to %.3f ns" $name $arrival $quadrant_earliest $quadrant_latest]
  check "$name pin arrival" $arrival $quadrant_pin_limit
  check "$name latest sink after its pin" [dict get $insertion max] $quadrant_latest_limit
  check "$name skew" [expr {[dict get $insertion max] - [dict get $insertion min]}] $quadrant_skew_limit
  if {$quadrant_latest > [lindex $latest 1]} {
    set latest [list "$name (pin and view)" $quadrant_latest]
  }
  if {$quadrant_earliest < [lindex $earliest 1]} {
    set earliest [list "$name (pin and view)" $quadrant_earliest]
  }
}
puts "  latest   [format %.3f [lindex $latest 1]] ns  [lindex $latest 0]"
puts "  earliest [format %.3f [lindex $earliest 1]] ns  [lindex $earliest 0]"
check "block-wide latest arrival" [lindex $latest 1] $core_latest_limit
check "block-wide skew" [expr {[lindex $latest 1] - [lindex $earliest 1]}] $core_skew_limit

# clk_tdc and clk_out
foreach clock {clk_tdc clk_out} {
  set rows [lsort -real -index 1 [dict get $sinks $clock]]
  puts "$clock, $corner corner, late arrivals with a late derate of $derate"
  puts [format "  %d sinks, earliest %.3f ns  %s" [llength $rows] [lindex $rows 0 1] [lindex $rows 0 0]]
  puts [format "  latest %.3f ns  %s" [lindex $rows end 1] [lindex $rows end 0]]
  check "$clock latest arrival" [lindex $rows end 1] $edge_latest_limit
  check "$clock skew" [expr {[lindex $rows end 1] - [lindex $rows 0 1]}] $edge_skew_limit
}

# clock buffers from each clock pin, clock gates and delay cells included
set block [ord::get_db_block]
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [sta::sta_to_db_inst $cell] 1
}
foreach port {clk_core clk_tdc clk_out} {
  set count 0
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $registers $inst]} continue
      incr count
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  puts "$port: $count clock buffers, gates and delay cells"
}

if {$failures} {
  fail "$failures limits broken"
}
puts "clock trees within the limits"
