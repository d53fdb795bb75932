set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set top_out [file normalize [setting TOP_OUT build/signoff/mazaruni_rte]]
set quad_out [file normalize [setting QUAD_OUT build/signoff/rte_quadrant]]
set top_limits [setting TOP_LIMITS signoff/mazaruni_rte.limits.toml]
set quad_limits signoff/rte_quadrant.limits.toml
set reports [setting FLAT_REPORTS ""]
set quadrants {u_quad_nw u_quad_ne u_quad_sw u_quad_se}
set tag "FLAT $mode $corner"
# FLAT_ALLOW_UNCONSTRAINED=0 excuses no unconstrained endpoint
set allow_unconstrained [setting FLAT_ALLOW_UNCONSTRAINED 1]
set problems {}

proc problem {text} {
  lappend ::problems $text
  puts "$::tag problem: $text"
}

proc need {path what} {
  if {![file readable $path]} {
    problem "missing $what $path"
    return 0
  }
  return 1
}

# sta's with_output_to_variable runs its body in its own scope and swallows
# errors, so output is captured here in the caller's scope, and an error is
# raised again after its output is printed
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result options]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts -nonewline $text
    return -options $options $result
  }
  return $text
}

proc ns {seconds} { format %.3f [sta::time_sta_ui $seconds] }

# corners as signoff names them
# signoff extracts slow_1p08V_125C with maximum RC and fast_1p32V_m40C with
# minimum RC. The SRAMs' fast view is characterized at -55 C against -40 C for
# the cells.
set corners {
  slow {extraction slow_1p08V_125C cells sg13g2_stdcell_slow_1p08V_125C sram slow_1p08V_125C}
  fast {extraction fast_1p32V_m40C cells sg13g2_stdcell_fast_1p32V_m40C sram fast_1p32V_m55C}
}
set sdc_files {
  func constraints/mazaruni_rte.func.sdc
  shift constraints/mazaruni_rte.shift.sdc
}

# drivers that may stay unannotated, each only where it drives nothing
set unloaded_drivers {
  {u_macro/[AB]_DOUT\[\d+\]$} "SRAM data outputs that the design leaves open"
  {(^|/)clkload\d+/[XY]$} "dummy loads that the clock tree builder hangs on leaf nets"
  {^s_axi_(araddr|awaddr)\[[01]\]$} "the register map decodes word addresses"
  {^s_axi_(wdata\[([89]|[12]\d|3[01])\]|wstrb\[[1-3]\])$} "the register map writes byte lane 0 only"
}

# endpoints that check_setup lists as unconstrained and that may stay so,
# each with the modes where it is allowed: their only arrival comes from an
# asynchronous port, and the SDC bounds that path by set_max_delay, so each
# must also be reached by a path-delay check
set unconstrained_allowed {
  {^g_stop\[[0-3]\]\.u_stop\.u_request_sync\.stage1[^/]*/D$} {func shift}
    "quad_stop_req is asynchronous and enters its two-flop synchronizer here; the port's path is held to one core period by set_max_delay"
  {^g_stage\[[0-3]\]\.u_stage\.reset_seen_n[^/]*/D$} {shift}
    "test_mode passes the quadrant reset straight through its synchronizer, so this flop reads rst_n and rst_quad_n as data; the ports' paths are held to one shift period by set_max_delay"
}

proc drives_nothing {name} {
  set pin [sta::find_pin $name]
  if {$pin in {"" NULL}} { return 0 }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} { return 1 }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs] == 0}]
}

# latest clock arrival over the active edges of the given register clock pins,
# less the source edge's time, so that a derated late latency remains
proc latest_arrival {clock pins transition} {
  set latest ""
  set where ""
  set source [sta::find_clock $clock]
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name edge]} continue
      if {$name ne $clock} continue
      set time [expr {[$path arrival] - [$source time [expr {$edge eq "^" ? "rise" : "fall"}]]}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
        set where [get_full_name $pin]
      }
    }
    $paths finish
  }
  return [list $latest $where]
}

proc worst_paths {delay count} {
  set lines {}
  set ends [find_timing_paths -path_delay $delay -group_path_count $count -sort_by_slack]
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    lappend lines [format "%.3f %s -> %s (%s)" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end endpoint_clock]]]
  }
  return $lines
}

if {[catch {
  if {![dict exists $corners $corner]} { error "unknown corner $corner, expected one of [dict keys $corners]" }
  if {![dict exists $sdc_files $mode]} { error "unknown mode $mode, expected one of [dict keys $sdc_files]" }
  foreach name {FLOW_HOME PDK_ROOT} {
    if {![info exists env($name)]} { error "$name is not set" }
  }
  set extraction [dict get $corners $corner extraction]

  # limits
  # signoff holds every derate to at least 5%, and a limits file can only
  # raise that; a clock latency limit is taken from [limits] or a goal
  set derate_percent 5.0
  set latency_limit ""
  set limits_reader {
import sys, tomllib
for name in sys.argv[1:]:
    with open(name, "rb") as handle:
        data = tomllib.load(handle)
    for key, value in data.get("limits", {}).items():
        if key == "derate_percent":
            print("derate", name, value)
        elif "latency" in key:
            print("latency", name, key, value)
    for goal in data.get("goal", []):
        if "latency" in goal.get("figure", "") and "max" in goal:
            print("latency", name, goal["figure"], goal["max"])
}
  foreach file [list $top_limits $quad_limits] {
    if {![need $file "limits file"]} { error "cannot read the limits" }
  }
  foreach line [split [exec python3 -c $limits_reader $top_limits $quad_limits] \n] {
    switch -- [lindex $line 0] {
      derate {
        set derate_percent [expr {max($derate_percent, [lindex $line 2])}]
      }
      latency {
        if {[lindex $line 1] eq $top_limits} {
          set latency_limit [lindex $line 3]
          puts "$tag clock latency limit [lindex $line 3] ns ([lindex $line 2] in [lindex $line 1])"
        }
      }
      default { error "unparsed limits line: $line" }
    }
  }
  if {$latency_limit eq ""} { puts "$tag clock latency limit: none in $top_limits" }

  # files
  set platform $env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set sram_lib $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set libraries [list $platform/[dict get $corners $corner cells].lib]
  foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    lappend libraries $sram_lib/${macro}_[dict get $corners $corner sram].lib
  }
  set top_netlist $top_out/layout/final.v
  set quad_netlist $quad_out/layout/final.v
  set top_spef $top_out/parasitics/$extraction.spef
  set quad_spef $quad_out/parasitics/$extraction.spef
  set sdc [dict get $sdc_files $mode]
  set complete 1
  foreach library $libraries {
    if {![need $library Liberty]} { set complete 0 }
  }
  foreach {path what} [list $top_netlist "top netlist" $quad_netlist "quadrant netlist" $sdc constraints] {
    if {![need $path $what]} { set complete 0 }
  }
  if {!$complete} { error "cannot link without the files above" }
  set top_annotated [need $top_spef "top SPEF"]
  set quad_annotated [need $quad_spef "quadrant SPEF"]
  if {!$top_annotated || !$quad_annotated} {
    puts "$tag timing goes on without that SPEF, and the run fails"
  }

  # design
  foreach library $libraries { read_liberty $library }
  read_verilog $quad_netlist
  read_verilog $top_netlist
  link_design -no_black_boxes mazaruni_rte
  foreach instance $quadrants {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne "rte_quadrant" || ![get_property $cell is_hierarchical]} {
      error "$instance is not linked as the rte_quadrant netlist"
    }
  }
  puts "$tag linked [llength [get_cells -hierarchical *]] instances"

  # parasitics
  # a name that the reader can't find is a netlist and SPEF that don't belong
  # together, so every warning counts
  set spef_warnings 0
  if {$top_annotated} {
    set messages [captured { read_spef $top_spef }]
    incr spef_warnings [regexp -all -line {^Warning} $messages]
    puts -nonewline $messages
  }
  if {$quad_annotated} {
    foreach instance $quadrants {
      set messages [captured { read_spef -path $instance $quad_spef }]
      incr spef_warnings [regexp -all -line {^Warning} $messages]
      puts -nonewline $messages
    }
  }
  if {$spef_warnings} { problem "$spef_warnings warnings while reading the SPEF" }

  set annotation [captured { report_parasitic_annotation -report_unannotated }]
  if {$reports ne ""} {
    set out [open $reports/$mode.$corner.annotation.rpt w]
    puts -nonewline $out $annotation
    close $out
  }
  if {![regexp -line {^Found (\d+) unannotated drivers\.$} $annotation -> unannotated]
      || ![regexp -line {^Found (\d+) partially unannotated drivers\.$} $annotation -> partial]} {
    error "unparsed report_parasitic_annotation output"
  }
  set section ""
  set excused {}
  set unexplained {quadrant {} top {}}
  set partly {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} { set section whole; continue }
    if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
    if {![regexp {^ (\S.*)$} $line -> name]} continue
    if {$section eq "partial"} {
      lappend partly $name
      continue
    }
    set reason ""
    foreach {pattern why} $unloaded_drivers {
      if {[regexp $pattern $name] && [drives_nothing $name]} { set reason $why; break }
    }
    if {$reason ne ""} {
      dict incr excused $reason
    } else {
      dict lappend unexplained [expr {[regexp {^u_quad_(nw|ne|sw|se)/} $name] ? "quadrant" : "top"}] $name
    }
  }
  dict for {reason count} $excused { puts "$tag unannotated and excused: $count, $reason" }
  dict for {level names} $unexplained {
    if {[llength $names]} {
      problem "[llength $names] drivers in the $level have no parasitics, for example [lrange $names 0 2]"
    }
  }
  if {$partial} {
    problem "$partial drivers have part of their net without parasitics, for example [lrange $partly 0 2]"
  }

  # constraints
  # the SDC measures port budgets on the propagated tree
  set ::clock_tree_built 1
  set messages [captured { read_sdc $sdc }]
  puts -nonewline $messages
  # The SDC bounds each quadrant's rst_n pin with -to. Flat, that is a
  # hierarchical pin and so no endpoint, and the bound -from the reset ports
  # covers the same paths, so that warning alone is let pass.
  set sdc_warnings [llength [lsearch -all -regexp -not [regexp -all -inline -line {^Warning.*$} $messages] \
    {'u_quad_(nw|ne|sw|se)/rst_n' is not a valid endpoint\.$}]]
  if {$sdc_warnings} { problem "$sdc_warnings warnings while reading $sdc" }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }

  # on-chip variation
  # set after the SDC, so the limits' derate is the one timed
  set early [expr {1.0 - $derate_percent / 100.0}]
  set late [expr {1.0 + $derate_percent / 100.0}]
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early $early $kind
    set_timing_derate -late $late $kind
  }
  puts "$tag derate early $early late $late, crpr [expr {[sta::crpr_enabled] ? "on" : "off"}]"

  # slack
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set tns [sta::total_negative_slack_cmd max]
  if {$setup > 1e20 || $hold > 1e20} { problem "no constrained path for setup or hold" }
  if {$setup < 0} { problem "setup slack [ns $setup] ns" }
  if {$hold < 0} { problem "hold slack [ns $hold] ns" }

  set checked [captured { check_setup -verbose -unconstrained_endpoints }]
  set unconstrained 0
  set listed {}
  foreach line [split [string trim $checked] \n] {
    if {$line eq ""} continue
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> unconstrained]} continue
    if {[regexp {^  (\S+)$} $line -> name]} {
      lappend listed $name
      continue
    }
    error "unparsed check_setup line: $line"
  }
  if {[llength $listed] != $unconstrained} {
    error "check_setup counts $unconstrained unconstrained endpoints and lists [llength $listed]"
  }
  set allowed 0
  foreach name $listed {
    set reason ""
    foreach {pattern modes why} $unconstrained_allowed {
      if {$allow_unconstrained && [regexp $pattern $name] && $mode in $modes} { set reason $why; break }
    }
    if {$reason eq ""} {
      problem "unconstrained endpoint $name"
      continue
    }
    set bounded [find_timing_paths -to [sta::find_pin $name] -path_delay max]
    if {![llength $bounded] || [get_property [lindex $bounded 0] slack] > 1e20} {
      problem "unconstrained endpoint $name has no path-delay bound"
      continue
    }
    incr allowed
    puts "$tag unconstrained and allowed: $name, path-delay slack [format %.3f [get_property [lindex $bounded 0] slack]] ns, $reason"
  }

  # clock arrival
  set latest {}
  foreach level {quadrant top} { dict set latest $level [list "" ""] }
  foreach transition {rise fall} {
    set pins [all_registers -${transition}_clock clk_core -clock_pins]
    foreach level {quadrant top} {
      set chosen [lmap pin $pins {
        set name [get_full_name $pin]
        if {($level eq "quadrant") != [regexp {^u_quad_(nw|ne|sw|se)/} $name]} continue
        set pin
      }]
      lassign [latest_arrival clk_core $chosen $transition] time where
      lassign [dict get $latest $level] best
      if {$time ne "" && ($best eq "" || $time > $best)} { dict set latest $level [list $time $where] }
    }
  }
  set arrivals {}
  dict for {level found} $latest {
    lassign $found time where
    if {$time eq ""} {
      problem "no propagated clk_core arrival at the $level registers"
      lappend arrivals $level none
      continue
    }
    lappend arrivals $level [ns $time]
    puts "$tag latest clk_core at the $level registers [ns $time] ns, $where"
    if {$latency_limit ne ""} {
      set within [expr {[sta::time_sta_ui $time] <= $latency_limit}]
      puts "$tag $level clk_core latency [ns $time] ns against the limit of $latency_limit ns: [expr {$within ? "within" : "over"}]"
      if {!$within} { problem "$level clk_core latency [ns $time] ns over $latency_limit ns" }
    }
  }

  # worst paths
  foreach {label delay} {setup max hold min} {
    set rank 0
    foreach line [worst_paths $delay 3] { puts "$tag $label path [incr rank] $line" }
  }
  if {$reports ne ""} {
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/$mode.$corner.setup.rpt
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/$mode.$corner.hold.rpt
    report_clock_latency -clocks [all_clocks] -digits 3 > $reports/$mode.$corner.latency.rpt
  }

  puts "$tag setup_wns [ns $setup] tns [ns $tns] hold_wns [ns $hold] unconstrained $unconstrained allowed $allowed latest_clk_core_ns [join $arrivals { }]"
} message]} {
  problem "stopped: $message"
}

if {[llength $problems]} {
  puts "$tag FAIL, [llength $problems] problems"
  exit 1
}
puts "$tag PASS"
exit 0
