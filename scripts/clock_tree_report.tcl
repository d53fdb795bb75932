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
  puts "CLOCK FAIL $message"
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
set sdc_file [setting CLOCK_REPORT_SDC $root/constraints/rte_quadrant.func.sdc]
set libraries [list $platform/lib/[dict get $corners $corner cells].lib]
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  lappend libraries $sram_lib/${macro}_[dict get $corners $corner sram].lib
}
foreach file [concat $libraries [list $odb $sdc_file] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
puts "CLOCK database $odb"
puts "CLOCK parasitics [expr {$spef eq "" ? "estimated from placement" : $spef}]"
puts "CLOCK constraints $sdc_file, corner $corner"

set latest_limit 2.5
set skew_limit 0.6

# on-chip variation comes from the SDC
# a file without a late derate would give nominal arrivals, so it is refused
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

foreach library $libraries {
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

# sinks
set sinks [all_registers -clock_pins]
if {![llength $sinks]} {
  fail "no register clock pin in $odb"
}
set macro_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^([AB]_)?CLK$} [[$iterm getMTerm] getName]]} {
        set name [$inst getName]/[[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL"} {
          fail "macro clock pin $name is on no net"
        }
        lappend sinks [get_pins $name]
        lappend macro_pins $name
      }
    }
  }
}

set rows {}
set seen [dict create]
foreach pin $sinks {
  if {[dict exists $seen [get_full_name $pin]]} {
    continue
  }
  dict set seen [get_full_name $pin] 1
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  lappend rows [list [get_full_name $pin] $late $early]
}

set by_late [lsort -real -index 1 $rows]
set latest [lindex $by_late end]
set earliest [lindex $by_late 0]
set earliest_early [lindex [lsort -real -index 2 $rows] 0]
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]

puts [format "sinks %d (%d macro clock pins)" [llength $rows] [llength $macro_pins]]
puts [format "latest late arrival   %.3f ns  %s" [lindex $latest 1] [lindex $latest 0]]
puts [format "earliest late arrival %.3f ns  %s" [lindex $earliest 1] [lindex $earliest 0]]
puts [format "earliest early arrival %.3f ns  %s" [lindex $earliest_early 2] [lindex $earliest_early 0]]
puts [format "skew (late arrivals)  %.3f ns" $skew]
puts [format "spread (latest late to earliest early) %.3f ns" [expr {[lindex $latest 1] - [lindex $earliest_early 2]}]]
foreach row $rows {
  if {[lindex $row 0] in $macro_pins} {
    puts [format "macro %-40s late %.3f early %.3f" [lindex $row 0] [lindex $row 1] [lindex $row 2]]
  }
}
puts "latest sinks:"
foreach row [lrange $by_late end-4 end] {
  puts [format "  %.3f %s" [lindex $row 1] [lindex $row 0]]
}
puts "earliest sinks:"
foreach row [lrange $by_late 0 4] {
  puts [format "  %.3f %s" [lindex $row 1] [lindex $row 0]]
}

puts [format "CLOCK quadrant latest %.3f ns skew %.3f ns sinks %d" [lindex $latest 1] $skew [llength $rows]]
if {[lindex $latest 1] > $latest_limit || $skew > $skew_limit} {
  fail [format "clock tree outside the limits (latest %.1f ns, skew %.1f ns)" $latest_limit $skew_limit]
}
puts [format "CLOCK PASS clock tree within the limits (latest %.1f ns, skew %.1f ns)" $latest_limit $skew_limit]
