# usage: CLOCK_REPORT_ODB=X.odb [CLOCK_REPORT_SPEF=X.spef] [CLOCK_REPORT_SDC=X.sdc]
#   openroad -exit -no_splash scripts/clock_tree_report.tcl
# arrivals at the slow corner with the SDC's derates; without a SPEF the
# wires are estimated from placement
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sdc_file [expr {[info exists ::env(CLOCK_REPORT_SDC)] ? $::env(CLOCK_REPORT_SDC) : "$root/constraints/rte_quadrant.func.sdc"}]
set latest_limit 2.5
set skew_limit 0.6

# slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(CLOCK_REPORT_ODB)
source $platform/setRC.tcl

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
  read_spef $::env(CLOCK_REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# sinks: register clock pins and the macros' clock pins
set sinks [all_registers -clock_pins]
set macro_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^([AB]_)?CLK$} [[$iterm getMTerm] getName]]} {
        set name [$inst getName]/[[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL"} {
          puts "macro clock pin $name is on no net"
          exit 1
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
    puts "no clock arrival at [get_full_name $pin]"
    exit 1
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

set verdict [expr {[lindex $latest 1] <= $latest_limit && $skew <= $skew_limit ? "within" : "outside"}]
puts [format "clock tree %s the limits (latest %.1f ns, skew %.1f ns)" $verdict $latest_limit $skew_limit]
